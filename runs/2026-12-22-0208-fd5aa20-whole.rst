Whole run of the changed fence
==============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
fd5aa20, started 2026-12-22 02:08 with an empty home folder, while other
runs used part of the machine. It rebuilt the flow from synthesis to GDS,
ran the sign-off command with the default time-out (``patience = 1``) and
then our scan shift, four-state reset and layout checks. It ended with
exit 0 after 6,932 s (flow 24 minutes, sign-off 88 minutes, own checks 4).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 2878 s
   PASS  mutants      2 of 2 items passed, 3014 s
   PASS  ir           2 of 2 items passed, 3541 s
   OPEN  sdc          0 of 1 items passed, 5293 s
   OPEN  exceptions   0 of 1 items passed, 5293 s
   OPEN  clocks       0 of 1 items passed, 5293 s
   OPEN  constrained  0 of 1 items passed, 5293 s
   OPEN  goals        4 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN signal_wait_engine (not signed off): 22 passed; open: clocks, sdc, constrained, exceptions, goals
   scan shift: 16 chains, PASS
   RESET X PASS
   0 failed

The flow reproduced the trial run fence8 stage by stage (+5.4 ps after the
tree, +12.0 ps at global route, +5.2 ps on the final extraction, all
setup at SS). Sign-off read setup met by 5.3 ps at SS, on the walker's
one-cycle loop from queue read data to the next queue read address, and
hold met by 7.2 ps at FF. The timing audits behind sdc, exceptions,
clocks and constrained timed out after 60 minutes; with the time-outs
tripled they take about 100 minutes and pass (``2026-12-22-0020-audits.rst``).
The goals miss only the two rates. The frozen RTL's column takes the
whole run of 2026-12-21 19:29 and its layout of 19:27, with cells and hold
from the layout of commit 23af706 (20:15 and 20:19).

================================ ================== ====================
Figure                           Frozen RTL         This run
================================ ================== ====================
Setup at SS, sign-off (ps)       -40.9              +5.3
Hold at FF, sign-off (ps)        +6.8               +7.2
Synthesized cells                89,710             90,191
Placed and routed cells          118,521            106,419
SLVT share                       26.0%              9.1%
core_clk skew SS / FF (ps)       57.6 / 28.0        32.0 / 19.1
Static IR drop, worst rail       2.79%              2.79%
Power (mW)                       251                249
Checks passed                    21                 22
================================ ================== ====================

The layout of this run then took ECO 2 (spill flags) through the ECO
stage, ``make eco-layout-eco2``, at 03:40: the patch proved 650 matches
and added 113 gates and removed 59, and the stage added 135 cells, removed
72 and moved none, rerouted 237 nets, left no router violation, and read
-0.5 ps of setup on an untouched path from lane 2's overflow store to the
crossbar's signal queue count. Its sign-off was not run.
