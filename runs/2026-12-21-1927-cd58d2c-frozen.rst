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

Not yet in this record: the sign-off figures of this run.
