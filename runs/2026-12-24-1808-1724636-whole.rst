Whole run of 1724636
====================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1724636 with an empty home folder, started 2026-12-24 18:08. It lays out
the base anew on the RTL with the walker's prefetch, lays ECO 2 onto the
routed base, and runs the sign-off and our own checks of the base and both
revisions. The base's and ECO 1's runs ended by 21:58; ECO 2's had not
ended when this record was written.

Results
-------

=========================== ============================== ===============================
Figure                      Base, de183bc (before)         Base, 1724636
=========================== ============================== ===============================
Verdict                     SIGNOFF OPEN, 26 passed        SIGNOFF OPEN, 26 passed
Setup, SS                   +5.5 ps                        +1.0 ps
Hold, worst of SS and FF    +3.0 ps                        +7.4 ps
Placed setup (flow)         not read                       -1.27 ps (listed)
Synthesized / placed cells  93,707 / 108,419               94,814 / 112,715
SLVT share                  8.5%                           8.8%
core_clk skew, SS / FF      36.5 / 19.8 ps                 44.2 / 22.7 ps
Static IR drop              2.80%                          2.81%
Power, workload             248 mW                         251 mW
Acks per cycle, workload    0.970                          0.970
ECO 1 patch                 9,491 cells                    11,464 cells (limit 250)
=========================== ============================== ===============================

.. code-block:: text

   SIGNOFF OPEN signal_wait_engine (not signed off): 26 passed; open: goals
   FAIL  frozen       5 of 7 items passed          (ECO 2)
   eco1: the patch adds 11464 cells on the base netlist (limit 250 added and moved)
   eco1: tests/cases/eco_mutants/eco1/walker_override_disabled.patch does not apply
   test=pending_walks       FAIL   5636 ms

What failed and what was done
-----------------------------

- The base's own checks stopped at the failing pending walks run (0.939
  and 0.930 acks per cycle, listed), so the scan shift and four-state
  reset checks did not run. Run by hand afterwards on the same final
  netlist, both pass (16 chains). The own-checks target now runs each
  check whatever the others report.
- ECO 2's frozen check failed on its list of removed cells, which was the
  old base's (62 changes not listed, 69 stale names). The list is renewed
  from this run's two layouts at e684d73, where the project's own check
  passes; the frozen check itself was not rerun. ECO 2's size, placement,
  structure, design, crossings, lvs, grid, electrical, parasitics, slack,
  corners, equiv and rtl checks passed; the others had not reported.
- ECO 1's design, bench, coverage and mutants checks passed. Its walker
  override mutant no longer applied to the revision's fence; renewed at
  e667a30, it is caught when run alone.

Not run: ECO 2's verdict, and CI on the commits after 1724636, which
change only ECO 2's frozen list, ECO 1's mutant patch, the pending list,
the own-checks target and documents.
