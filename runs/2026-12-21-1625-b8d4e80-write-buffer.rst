Six-entry write buffer, workload only
=====================================

The workload's steady window measured 0.993 acks and 0.992 released signals
per cycle on commit d5023d5, against the goal of 1.0, with
``signal_ready`` low in 31 of 8,192 cycles while a descriptor was offered.
The fence's write buffer had been the cause of the earlier shortfall, so we
tried one more entry on a copy of the design (``DEPTH`` 6 in the write
buffer), with no other change, and ran the workload, limits, directed and
model-case runs in Verilator.

=================================  ===========  ===========
Figure                             5 entries    6 entries
=================================  ===========  ===========
``acks_per_cycle``                 0.993        0.993
``signals_per_cycle``              0.992        0.992
``waits_per_cycle``                1.000        1.000
Intake stalls in the window        31           29
=================================  ===========  ===========

All four runs passed with six entries. The stalls barely moved, so the
remaining ones have another cause in the intake, and the design keeps five
entries. The cause was not found; the two rate goals stay in the pending
list. Placement, equivalence and the other runs were not repeated for this
copy.
