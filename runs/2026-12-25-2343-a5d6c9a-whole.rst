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

ECO 2 on the same base, again
-----------------------------

ECO 2's run was made again on 2026-12-28 from a clean checkout of a0fc669,
whose RTL, scripts and patches are those of a5d6c9a: ``make signoff-eco2
SIGNOFF_FLAGS=--record`` and then ``make handoff-all``, started at 15:41,
with the base's flow and ECO 2's stage rebuilt by its own build (the ECO
stage gave the same 163 cells added, 82 removed and 285 nets rerouted).
Its sign-off ended at 20:15 and its own checks at 20:41, and the hand-off
views of the base and of ECO 2 were written by 20:42. The lock check had
no copy of the specification's limits beside that checkout and was not
applicable.

.. code-block:: text

   OPEN  goals        5 of 7 items passed, 0 s
   SIGNOFF OPEN eco2 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   frozen exceptions of signoff/eco2.toml: 4 added flops, 82 removed cells, 0 not listed, 0 listed but unchanged, PASS
   scan shift: 16 chains, PASS
   RESET X PASS
   signoff 0 own-checks 0

The two open goals are the listed workload rates (0.970 acks and 0.970
signals per cycle). Setup +4.2 ps and hold +8.1 ps on extracted wires,
163 cells placed against 250, 251.6 mW, and all 6 of its revision
mutants caught; the pending walks run on its copy gave 3,877 and 3,879
acks in 4,000 cycles.
