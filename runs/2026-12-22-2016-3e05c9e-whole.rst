Whole run with the ECO stage's clock fix
========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
3e05c9e, started 2026-12-22 20:16 with an empty home folder, the first
whole run with the ECO stage's clock fix (commit 0247cde). It rebuilt the
base to GDS, synthesized both revisions, laid ECO 2 onto the routed base,
ran the sign-off command with its own checks on the base and ECO 2 and the
RTL checks of ECO 1 side by side with five cores each, and wrote the
hand-off views of both laid-out levels. Make ended at 21:57 with exit 2.

ECO 2's sign-off did not finish in that run. At 21:36 the system's
out-of-memory killer ended it (``Killed`` in the make log, process 22096
with 10.2 GB resident in the kernel's report), while a testbench build of
another work tree ran beside the three sign-offs. Its own checks ran to
the end and passed. The same sign-off was then run again alone, in the
same checkout and build folder on the same routed database, with 12 cores
and ``--record`` (22:05 to 23:14). The base's sign-off and ECO 1's
checks were not affected.

.. code-block:: text

   signal_wait_engine
   OPEN  goals        4 of 6 items passed, 0 s
           fail bench_acks_per_cycle: 0.971 (at least 1) [open: ...]
           fail bench_signals_per_cycle: 0.97 (at least 1) [open: ...]
   SIGNOFF OPEN signal_wait_engine (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan shift: 16 chains, PASS
   RESET X PASS
   eco2 (own checks in the whole run)
   eco2: 0 mutants survived
   scan shift: 16 chains, PASS
   RESET X PASS
   PASS  core_clk skew, slow                          31.6 ps                            at most 60 ps
   PASS  core_clk skew, fast                          18.8 ps                            at most 60 ps
   frozen exceptions of signoff/eco2.toml: 4 added flops, 72 removed cells, 0 not listed, 0 listed but unchanged, PASS
   eco2 (sign-off run again alone)
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_acks_per_cycle: 0.971 (at least 1) [open: ...]
           fail bench_signals_per_cycle: 0.97 (at least 1) [open: ...]
   SIGNOFF OPEN eco2 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   eco1
   SIGNOFF PARTIAL eco1 (not signed off): 4 passed
   eco1: 0 mutants survived
   eco1: the patch adds 9625 cells on the base netlist (limit 250 added and moved)

Base
----

The flow rebuilt the base to the figures of the runs of 02:08 and 15:12:
setup +5.3 ps at SS and hold +7.2 ps at FF in sign-off, 106,419 placed and
routed cells, 9.1% SLVT, core_clk skew 32.0 ps at SS and 19.1 ps at FF.
The four timing audits finished in 86 minutes and passed every item.
Sign-off ended SIGNOFF OPEN with 26 checks passed and the two rates open,
both listed. Our own checks passed.

ECO 2
-----

The patch between the base's synthesized netlist and the patched RTL's
added 109 cells and removed 59 (636 proofs, none unsettled), against 112
and 59 in the run of 15:12. The ECO stage hung the four flag flops beside
registers on two existing leaves (``clknet_leaf_181_core_clk`` beside
``u_fence.close_done``, and ``clknet_leaf_317_core_clk`` beside
``u_registers.close_pending``), added 129
cells, removed 72, resized and moved none, and rerouted 244 nets. Its own
final timing reads one endpoint 0.62 ps short (a count of lane 2's signal
queue in the crossbar).

============================== ================ ================
Figure                         Run of 15:12     This run
============================== ================ ================
Patch added / removed          112 / 59         109 / 59
Cells added / removed / moved  139 / 72 / 0     129 / 72 / 0
Nets rerouted                  236              244
core_clk skew SS / FF (ps)     70.6 / 44.3      31.6 / 18.8
Least insertion, SS (ps)       253.3            292.4
Final timing WNS, SS (ps)      -0.78            -0.62
Sign-off setup SS (ps)         +5.2             +5.0
Sign-off hold FF (ps)          +7.2             +7.2
============================== ================ ================

The sign-off, run again alone, ended SIGNOFF OPEN with 27 checks passed
and only the two rates open: setup +5.0 ps at SS on the walker's loop
from queue 2's read data to queue 1's read address, hold +7.2 ps at FF
and +21.8 ps at SS, the frozen check with the 4 flops and 72 removed cells
as its listed exceptions, the equivalence of the routed netlist with the
patched RTL's synthesis, the revision's runs on both netlists, IR drop
2.79%, DRC, LVS and the four timing audits. It took 69 minutes with 12
cores.

The patch and the stage's repair differ from run to run by a few cells,
because the patch's equivalence proofs and the repair see a machine under
different load. The layout check now passes, so the pending row for ECO
2's skew goes.

ECO 1
-----

The revision's checks passed as in the run of 15:12 (design, bench,
coverage, mutants and the seven revision mutants), and its patch adds
9,625 cells, so it is not laid out and its count fails its own check as
before. The revision testbench gained two runs after this run (commit
961bceb). Its checks were run again on that commit in a clean checkout
(22:06 to 23:33). The sign-off's design, bench,
coverage and mutant checks passed, with the twelve runs and the four flush
runs, 100% of lines and branches, and 29 of 30 mutants and 19 of 20 in
control caught, and the seven revision mutants were caught by the four
flush runs.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2200 s
   PASS  mutants      2 of 2 items passed, 3794 s
   SIGNOFF PARTIAL eco1 (not signed off): 4 passed
   eco1: 0 mutants survived

Hand-off
--------

The views of the base and of ECO 2 were built. The base's timing views
give the figures of the run of 15:12 to the picosecond. ECO 2's SS view
has a minimum period of 800.6 ps and a least core_clk tree path of
229.1 ps, against 800.8 ps and 214.8 ps before the fix.
