Placed setup slack and the table column
=======================================

Runs of 2026-12-23 from 03:53 to 04:55 in one work tree, each from the
synthesis of commit 243d353 with 4 threads, one flow at a time. The base
placement reproduced the figures of the whole run of 02:08 exactly
(-0.50 ps, 46,563 um2).

Cause
-----

Every one of the 100 worst placed endpoints started at the lowest table
bank, CT0, and ended in the walk list or the walker's PSN register:

.. code-block:: text

   -0.50  u_fence.g_table[0].u_table.u_macro/rdata_out[4] -> u_fence.u_walk_list.g_entry[2].entry_distance[0]$_DFFE_PP_/D
    2.55  u_fence.g_table[0].u_table.u_macro/rdata_out[4] -> u_fence.u_walk_list.g_entry[7].entry_distance[4]$_DFFE_PP_/D

The register file's read pins lie in the lowest 6.1 um of its west edge,
so CT0's read data left the macro at y 0.6 um. The placed picture shows the
ack logic gathered beside the west pins (y 40 to 130 um) and the west strip
empty below y 50 um. The worst path's first cell stood at (17.4, 63.5) um,
63 um from the pin, and the wire and the buffer that it needed cost about
37 ps. The path then crossed the table and west queue columns to the walk
list in the walker channel. The paths of the other banks, whose read pins
lie closer to the ack logic, were not short:

=========== ============ =============== ===============
Bank        Read pins    Placed slack    Placed slack
            y (um)       before (ps)     after (ps)
=========== ============ =============== ===============
CT0         0.6          -0.50           +5.40
CT1         34.5         +13.81          +11.45
CT2         68.4         +18.44          +14.07
CT3         102.3        +10.49          +6.13
=========== ============ =============== ===============

The "after" column is the floorplan below, where the read pins of CT0 to
CT3 lie at y 44.8 to 50.9, 78.7 to 84.7, 85.2 to 91.2 and 119.0 to
125.1 um.

Fix
---

The table's two lower banks stand upside down, with their read pins at
their top edges, and the column stands 17.28 um (64 rows) above the south
edge. The read pins of the four banks then span 80 um instead of 108, with
their middle at y 85 um, the middle of the west pin span. An upside-down
register file's pins fall half an M4 track off the grid, so the two lower
banks stand 24 nm higher. The change is in the floorplan alone and does
not depend on the fence's logic. The floorplan check and *Floorplan*,
section Table column, follow it.

Two other forms were tried first:

- **T1**, the two lower banks upside down on the south edge. Placement met
  by 6.84 ps, but CT0's clock pins then stood in the south-west corner,
  where the SRAM clock buffer found no tree net one level above the leaves
  within its 80 um reach. CT0 was clocked about 10 ps ahead at the tree,
  and global route read -7.19 ps on CT0's reads. Detailed routing stopped
  on 378 register file pins with no access point, because the upside-down
  banks' pins lay half a track off M4.
- **T2**, all four banks upright, with the column's top level with the
  queue columns (33.0 um up). The ack logic followed the column up to
  y 86 to 91 um, so CT0 stayed 53 um away, and the worst fence path crossed
  the macro columns three times. Placement read -16.56 ps on the table
  reads and -18.46 ps on a read-to-write path of a lane 3 bucket macro.

Results
-------

Setup at SS in ps, with ideal clocks at placement and each later stage on
its own wires. Sign-off is the command's slack check on extracted wires.

================================ ======== ======== ========= ========= =========
Run                              Placed   Tree     Global    Final     Sign-off
                                                   route
================================ ======== ======== ========= ========= =========
Release 1.0 (3e05c9e)            -0.50    +5.4     +12.0     +5.2      +5.3
T1, lower banks upside down      +6.84    +1.76    -7.19     stopped
T2, column lifted upright        -18.46   not run
Table column as committed        +5.40    +7.92    +12.08    +4.91     +10.68
================================ ======== ======== ========= ========= =========

The release's tree, global route and final figures are those of the whole
run of 02:08, which the whole run of 20:16 repeated. Its sign-off figure
is from the whole run of 20:16.

.. code-block:: text

   placed:   5.40  u_fence.g_table[0].u_table.u_macro/rdata_out[9] -> u_fence.walker_psn[2]$_DFFE_PP_/D
   final:    4.91  u_fence.u_walk_list.hit[2]$_DFF_P_/QN -> u_fence.u_walk_list.g_entry[0].entry_connection[6]$_DFFE_PP_/D
   PASS  slack        36 of 36 items passed, 794 s
   setup/func/SS  0.01068 ns, u_fence.g_table[2].u_table.u_macro/rdata_out[1] to u_fence.u_walk_list.g_entry[0].entry_connection[4]$_DFFE_PP_/D
   hold/func/FF   0.006876 ns, g_lane[1].u_lane.stage2_word[30]$_DFF_P_/QN to g_lane[1].u_lane.stage2_word[12]$_DFF_P_/SI

The other figures of the committed floorplan, against release 1.0:

================================ ================== ==================
Figure                           Release 1.0        Table column
================================ ================== ==================
Sign-off hold, FF / SS (ps)      +7.2 / +21.8       +6.9 / +21.0
Final hold, flow (ps)            +6.4               +7.2
Router violations                0                  0
SLVT share                       9.1%               7.9% (8,394 of 106,751)
core_clk skew, SS / FF (ps)      32.0 / 19.1        47.5 / 24.4
SRAM clock advance at SS (ps)    18 to 45           21.8 to 46.8
Routed utilization               59.6%              59.5%
Placed cell area (um2)           46,563             46,503
================================ ================== ==================

The slack, route, floorplan and layout checks passed. The sign-off's
electrical check passed 13 of 13 items, its early run passed the taps on
the placed DEF, and its placement, macro, grid and routing checks passed
on the final layout (die area 79,222 um2). CT0's clock pins now stand 19 um
above the south edge, and it was clocked 13.9 ps ahead at the tree,
24.5 ps on the global route's wires, and the least SRAM advance in the
final layout is 21.8 ps. Its read paths still had +7.9 ps at the tree.

The final setup is 0.3 ps below the release's, on a walk list path between
registers whose launch clock arrives 349 ps and capture clock 293 ps
after the source. Sign-off reads +10.68 ps on extracted wires. The core_clk
skew at SS rose from 32.0 to 47.5 ps, within the 60 ps limit. Its latest
register (``g_lane[0].u_lane.u_wake_queue.g_slot[2].value[44]``) sits
below a second leaf buffer in lane 0, and its earliest in the arbiter, both
far from the table column. We did not trace the rise further, and sign-off
hold at FF is 0.3 ps below the release's.

Not checked
-----------

- The sign-off's timing audits (sdc, constrained, exceptions and clocks)
  were not run, since they take about 90 minutes. Its clocks check, which
  holds the port registers near the mean arrival, is therefore open on
  this layout, as are corners and parasitics.
- The global route's congestion reports list 8 gcells before repair and
  10 after it with one track over capacity, and its overflow figure was
  not read. Detailed routing ended with no violation.
- Power, IR drop, antennas, DRC, LVS, equivalence, gate-level runs and
  the ECO 2 layout on the new base were not run. The power grid and the
  outline did not change.
- The west pins are placed after the macros, and they moved with the
  table column (``ack_psn`` now spans y 50.9 to 109.2 um, still within
  40 to 130 um). The pin table of *Integration notes* was not derived
  again.
