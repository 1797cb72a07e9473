Routed run of the frozen RTL
============================

Run of 2026-12-21 19:27, commit cd58d2c, the RTL frozen at 6d39552. It is
the whole flow from synthesis to GDS on the fixed outline (344.79 x
229.77 um), with the fence fixes, port buffers, the SRAM clock buffers
chosen again on global-route wires and trimmed in size, routed repair and
the heavier power grid. The whole sign-off of this run started at 19:29.

Synthesis gave 89,710 cells and 14,339 um2 of standard cells, so the
macros and cells fill 55.0% of the core: the outline stands at RTL freeze.

.. code-block:: text

   wns max -38.18
   tns max -4755.29
   worst slack min 6.04
   -38.18  u_fence.g_queue[2].u_queue.u_macro/rd_out[7] -> u_fence.g_table[0].u_table.u_macro/wdata_in[15]
   [INFO RCX-0910] Routed: setup slack -18.913, total -2410.331, hold slack 6.043, pins at or over limits 0.
   [INFO RCX-0912] Round 1 undone: too little gain.

================================ ============ ============ ============ ============
Figure                           Placement    Clock tree   Global route Final
================================ ============ ============ ============ ============
Setup WNS (ps)                   -24.5        -44.8        -42.2        -38.2
Setup TNS (ps)                   -9,108       -11,669      -5,552       -4,755
Hold WNS, both corners (ps)      18.1         3.2          3.0          6.0
Router violations                                                       0
================================ ============ ============ ============ ============

The worst paths are again the fence's walker loop from queue read data to
the table's write port, SRAM to SRAM. After the global-route retune the
SRAMs clock 24.8 to 50.3 ps ahead of the register mean, against 19 to
62 ps after the tree alone in a trial of 18:24 on the previous RTL. The
25 ps that remain between fence SRAMs are paid on these paths. Routed
repair read -18.9 ps on its own selective extraction and found no round
worth keeping; the full extraction of the final stage reads -38.2 ps.

The tree has 1,727 core_clk buffers at 317 to 336 ps of insertion
(19.3 ps of skew as built). Hold repair added 8,690 buffers after the tree
and 3,766 on global-route wires, 12,456 in all, against the 9,400 that the
review estimated for SRAM inputs with the SRAMs on the register tree (DR-11).
Which paths took them was not counted.

Three well-founded attempts have now missed the setup target on this loop:
SRAM clock buffers tuned on placement wires (-32.9 ps), the same retuned on
global-route wires with a repair that may spend more area (-23.8 ps on a
trial, -38.2 ps here with the new RTL and grid), and routed repair. It stays
listed with its cause. The next step is to balance the fence SRAMs on one
tree branch, or to put one register stage into the walker's table write.

Sign-off
--------

The whole run of this layout started at 19:29. Lines of the report:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  rtl          6 of 6 items passed, 632 s
   FAIL  electrical   12 of 13 items passed, 1258 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  slack        35 of 36 items passed, 1290 s
           fail setup/func/SS: -0.040903 ns (at least 0), u_fence.g_queue[2].u_queue.u_macro/rd_out[7] to u_fence.g_table[0].u_table.u_macro/wdata_in[15]; 324 of 53437 endpoints miss, by 4.031 ns in all
   PASS  gatesim      22 of 22 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 2980 s
           note: static, with ideal supplies: VDD at the 175 points of power.sources; VSS at the 175 points of power.sources

   ERROR sdc          0 of 1 items passed, 5024 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for signal_wait_engine: run once with --record, and commit it
   SIGNOFF FAIL signal_wait_engine (not signed off): 21 passed; failed: slack, clocks, electrical, sdc, constrained, exceptions, record; open: goals

The run took 84 minutes. Passed as well: lock, size, placement, design,
grid, crossings, bench, coverage, parasitics, corners, lvs, macros, power
(251 mW), drc (188,994 markers, all in the 14 rules that stock blocks
break), mutants and routing. The timing audits behind sdc, constrained,
exceptions and clocks ran out of their 60-minute time-out in both modes,
as they had in the first whole run, so the configuration now triples
every time-out. The figures are recorded in ``runs/signoff.csv`` by a run
of the faster checks with ``--record`` on the layout of 23af706.
The goals are open at 0.971 acks and 0.970 releases per cycle. Static drop
is 2.40% on VDD and 2.79% on VSS (about 17 and 20 mV), against 19.7% and
29.6% on the first grid. Setup misses on the walker loop as in the flow's
reading, and hold is met at both corners. Both netlist comparisons pass
now that the scan is declared, and the gate-level runs pass with
``scan_out`` judged only in functional mode.

The 16 scan outputs had no port buffer: port buffering skips them because
the functional constraints hold ``test_mode`` at 0. Commit 23af706 puts a
buffer behind each scan-out gate. Its CI run (flow finished about 20:15)
read -47.2 ps of setup (TNS -4.61 ns), +7.0 ps of hold and no router
violation, and proved the routed netlist equal to the RTL. A sign-off run of the
electrical and slack checks on that layout (20:19) passed electrical, 13 of
13, and read -40.5 ps of setup over 328 endpoints (3.62 ns in all) and
+6.8 ps of hold:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 964 s
   FAIL  slack        35 of 36 items passed, 971 s
           fail setup/func/SS: -0.040534 ns (at least 0), u_fence.g_table[1].u_table.u_macro/rdata_out[2] to u_fence.g_table[0].u_table.u_macro/wdata_in[31]; 328 of 53437 endpoints miss, by 3.617 ns in all

The flow's own figure moves by several ps between runs whose layouts
differ only slightly, because the walker loop's slack rests on where the
fence SRAMs' clock buffers land.

Own checks
----------

The layout check failed this run on the SLVT share and passed the CI run
of commit 23af706:

================================== ================== ==================
Figure                             Run of 19:27       CI run of 23af706
================================== ================== ==================
SLVT share (limit 25%)             26.0%, FAIL        19.2%
Placed cells, no fill or taps      119,420            118,521
Routed utilization                 60.8%              60.6%
core_clk insertion at SS           349 ps             369 ps
core_clk skew at SS / FF           57.6 / 28.0 ps     56.2 / 35.2 ps
SRAM advance at SS                 23.8 to 54.2 ps    18.3 to 57.8 ps
================================== ================== ==================

The two layouts differ only by the 16 scan-out buffers, yet setup repair
took 8,000 more SLVT cells in the first. Repair may now spend more area
on the period (the repair hook), and SLVT is what it buys. A trial of
``repair_timing -recover_power`` on the routed database of 19:27 changed
no cell. The share and the skew, near their limits in both runs, are open
weaknesses: a run can cross either limit with no change of intent.
