Whole run of a5d6c9a
====================

The sign-off targets of ``make signoff SIGNOFF_FLAGS=--record`` on the
checkout of commit a5d6c9a, whose own build had laid out the base on the
RTL of 0b81b58 and ECO 2 onto it (flow of 23:34, ECO stage of 23:52). The
base's and ECO 1's runs started at 23:43 with ``make -j 2
signoff-signal_wait_engine signoff-eco1``, and ECO 2's at 23:54 with
``make signoff-eco2``, once its frozen list was renewed from the two
layouts (commit a5d6c9a). Each target runs the sign-off command and then
our own checks, as ``make signoff`` does. The lock check found no lock
beside the checkout and compared nothing (N/A) in all three.

Results
-------

=========================== ============================== ===============================
Figure                      Base, 1724636 (before)         Base, a5d6c9a
=========================== ============================== ===============================
Verdict                     SIGNOFF OPEN, 26 passed        SIGNOFF OPEN, 26 passed
Setup, SS                   +1.0 ps                        +4.0 ps
Hold, worst of SS and FF    +7.4 ps                        +8.1 ps
Placed setup (flow)         -1.27 ps (listed)              -3.00 ps (listed)
Synthesized / placed cells  94,814 / 112,715               96,756 / 114,082
SLVT share                  8.8%                           9.8%
core_clk skew, SS / FF      44.2 / 22.7 ps                 44.8 / 24.5 ps
Static IR drop              2.81%                          2.81%
Power, workload             251 mW                         252 mW
Acks per cycle, workload    0.970                          0.970
Pending walks run           0.939 / 0.930 (fails)          0.969 / 0.970 (passes)
Mutants, all / control      93.3% / 95%                    93.3% / 95%
=========================== ============================== ===============================

.. code-block:: text

   SIGNOFF OPEN signal_wait_engine (not signed off): 26 passed; open: goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan shift: 16 chains, PASS
   reset: PASS
   test=pending_walks       PASS   4337 ms
   signal_wait_engine: signoff 0 own-checks 0

The base ended at 02:15. Its only open check is the two workload rate
goals (0.970 against 1.0), listed as before. Our own checks all pass:
scan shift through 16 chains, the four-state reset run, the layout check
(outline, utilization, SLVT share, clock tree) and the pending walks run
(3,877 and 3,879 acks in 4,000 cycles).

The mutant check keeps three survivors. The first enqueue's claim count
stuck at 31 (control) survived in the run of 1724636 as well. The others
are the ack stage's forwarding hit kept out of reset, and the write
buffer's drain that ignores a prefetch of the same bank. The pending walks run catches it at
once (20,338 errors, run by hand on the mutated RTL), but it is not among
the twelve runs that the check uses.

ECO 2 was laid onto the new routed base by the ECO stage: its patch adds
159 cells and removes 67 with no cut, and the layout adds 163 cells,
removes 82, moves none and reroutes 285 nets, with setup (+2.3 ps) and
hold (+6.2 ps) met and no router violation. Of its sign-off, size,
placement, structure, design, frozen, lvs, grid, electrical, parasitics,
slack, corners, crossings and equiv had passed when this record was
written (03:20). The rest of its checks, its own checks and its verdict
had not reported.

ECO 1's run ended at 03:17. Its sign-off of its RTL and testbench passed
design, bench, coverage and mutants (SIGNOFF PARTIAL, as for a revision
that is not laid out), all 7 of its revision mutants were caught, and the
pending walks run passed on its copy (3,877 and 3,879 acks in 4,000
cycles). Its patch adds 12,218 cells on the new base and removes 9,222,
with 4 of its cuts made, against the limit of 250 (11,464 on the base of
1724636), so its own checks fail on the count, which is listed.

.. code-block:: text

   SIGNOFF PARTIAL eco1 (not signed off): 4 passed
   eco1: 0 mutants survived
   eco1: the patch adds 12218 cells on the base netlist (limit 250 added and moved)
   eco1: signoff 0 own-checks 1

Not run: the hand-off views (``make handoff-all``), which ``make signoff``
writes after the three targets, and the summary that it prints.
