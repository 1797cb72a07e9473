Whole run of de183bc
====================

``make signoff SIGNOFF_FLAGS=--record ECO_LAYOUTS=`` from a clean checkout
of commit de183bc with an empty home folder started
2026-12-23 23:03 and ended 2026-12-24 02:09 with make exiting 2 from ECO 1's
patch count. It was alone on the machine until 01:11, after the base's
sign-off had ended, when a check of CI's test command started beside its
last part (ECO 1's mutants and patch count, and the hand-off views). The
empty ``ECO_LAYOUTS`` is also the Makefile's default at this commit, since
ECO 2's stage misses setup on this base (see the record of the fence
repairs). An earlier whole run of b29c59d (22:21) was stopped at
23:01, because the testbench then had sixteen runs, more than the twelve
that the sign-off's design check allows, and a duplicate localparam kept
ECO 1's bench from building.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN signal_wait_engine (not signed off): 26 passed; open: goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        4 of 6 items passed
           fail bench_acks_per_cycle: 0.97 (at least 1) [open: ...]
           fail bench_signals_per_cycle: 0.97 (at least 1) [open: ...]
   SIGNOFF PARTIAL eco2 (not signed off): 4 passed; not applicable: lock
   SIGNOFF PARTIAL eco1 (not signed off): 4 passed; not applicable: lock

The lock check reads the specification's limits beside the checkout, which
this clone in a build folder has not, so it is not applicable here.

Base figures
------------

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup, SS, func                     +5.5 ps
Hold, FF / SS                       +3.0 ps / +14.8 ps
Router violations, drc, lvs         0, pass, pass
core_clk insertion, skew SS / FF    326.9 ps, 36.5 ps / 19.8 ps
SLVT share                          8.5% (9,184 of 108,419)
Cells, synthesized / placed         93,707 / 108,419
Routed utilization                  59.7%
IR drop                             2.80% (19.6 mV)
Power in the workload               248.4 mW (203.1 mW of SRAMs)
Acks, signals, waits per cycle      0.970, 0.970, 1.000
Ack to wake-up                      11 cycles
Mutants, all / control              28 of 30, 19 of 20
Coverage, lines / branches          100% / 100%
==================================  ===========================================

Our own checks of the base (scan shift through 16 chains, four-state reset,
layout) pass. ECO 2's patch adds 120 cells on the base netlist, and its six
revision mutants are caught. ECO 1's patch adds 9,491 cells (8,296
removed, 3 of 18 cuts made) against the limit of 250, and its seven
revision mutants are caught. CI's test command passed on a clean checkout
of commit 77ff990 in 1,877 s, beside the end of this run.

Weak points
-----------

- A control mutant survives: ``starved_cycles == 5'd31`` stuck at 1 in the
  first enqueue's claim, which only makes that claim come early. No run
  checks the spacing of first-enqueue claims.
- Hold at FF is 3.0 ps, down from 7.2 ps in release 1.1.
