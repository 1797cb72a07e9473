Whole run of release 1.1
========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
ceecd97 with an empty home folder, alone on the machine, from 2026-12-23
07:44 to 10:14. Make ended with exit 2, from ECO 1's patch count.

.. code-block:: text

   SIGNOFF OPEN signal_wait_engine (not signed off): 26 passed; open: goals
   PASS  core_clk skew, slow                          47.5 ps                            at most 60 ps
   SIGNOFF OPEN eco2 (not signed off): 27 passed; open: goals
   SIGNOFF PARTIAL eco1 (not signed off): 4 passed
   eco1: the patch adds 10538 cells on the base netlist (limit 250 added and moved)

- Base: only the two rate goals are open (0.971 and 0.970 per cycle).
  Own checks pass. Skew 47.5 ps at SS and 24.4 ps at FF.
- ECO 2: patch 112 added and 59 removed. The stage added 183 cells,
  removed 69, moved none and rerouted 248 nets. Equivalence and the
  frozen check pass. The routed DEF equals that of the build of 07:34.
- ECO 1: design, bench, coverage and mutants pass. The patch adds 10,538
  cells, so the revision is not laid out.

Not done: CI was not run again on this commit before landing; it passed
on a405e01, and the later changes are the ECO patch script, its tests,
ECO 2's frozen list and documents.
