Placement timing trials
=======================

The placed timing of the landed fence reads -0.5 ps with ideal clocks
(whole run of 2026-12-22 02:08), on the ack stage's path from a table
bank's read data to a walk list entry. After the tree the same layout
meets setup, because the tree clocks the SRAMs about 40 ps ahead of the
registers. Two trials changed only the placement stage, each from the
synthesis and floorplan of the whole run, with 8 threads, through global
route on 2026-12-22 between 05:55 and 06:38.

- **Repair margin.** ``repair_timing -setup`` at placement got the
  15 ps setup margin of the later stages, in place of none.
- **SRAM advance.** Placement gave the 32 SRAM clock pins (``clk``,
  ``rclk``, ``wclk``) a clock latency of -40 ps, the advance that the tree
  builds, so that the ideal clocks see the clock plan.

Worst setup slack at SS in ps, on each stage's own wires:

================================= ======= ========= ======== ===========
Run                               Placed  Tree      Global   Cell area
                                                    route    placed (um2)
================================= ======= ========= ======== ===========
Whole run of 02:08 (flow as is)   -0.5    +5.4      +12.0    46,563
Repair margin                     +3.2    +4.8      +6.0     46,582
SRAM advance                      +25.3   -0.2      -0.5     46,540
================================= ======= ========= ======== ===========

.. code-block:: text

   repair margin, global route:   5.98  ack_psn[1] -> u_fence.ack_port_psn[1]$_DFF_P_/D
                                  7.28  u_fence.g_table[3].u_table.u_macro/rdata_out[6] -> u_fence.u_walk_list.g_entry[2].entry_psn[0]$_DFFE_PP_/D
   SRAM advance, global route:   -0.48  u_fence.g_table[0].u_table.u_macro/rdata_out[5] -> u_fence.walker_psn[8]$_DFFE_PP_/D

Both trials meet setup at placement, and both end worse at global route
than the flow as it is. With the SRAM advance, placement repair no longer
works on the table's read paths, and those are the paths that the real
tree then leaves short, because the SRAMs' arrivals spread from 18 to 45 ps
rather than sitting at 40. The margin trial moves which paths placement
repairs, and the west port paths come out 6 ps short of their old figure.
Neither change was taken into the flow. The placed slack stays listed in
the pending list, with these two trials and the write registers (from
-37.5 to -0.5 ps) as its three attempts.
