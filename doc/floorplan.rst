Floorplan
=========

The engine is one flat block of 28 SRAM macros and its logic, laid out as
the data flows. Acks enter on the west edge into the fence unit, signal
descriptors and wait requests come down from the north edge, and wake-ups
and word write-throughs leave on the east edge. The macros stand in
columns on the south edge, one group for the fence and one slice for each
lane, and a band along the north edge holds the descriptor intake, the lane
crossbar and the arbiters.

.. code-block:: text

    north pins: signal_* over the fence, wait_* over the crossbar
   +------------------------------------------------------------------+
   | intake          | crossbar over the lane channels      | arbiters |-> wake_*, word_*
   |                     north band, 61.8 um                          |
   +----+--+----+------+----+----+-----+----+----+-----+ ... +---+----+
   |ack |CT|Q0  |walker|Q2  |B0  |lane |B2  |B0  |lane |     |   |B2  |
   |    |  |Q1  |      |Q3  |B1  |  0  |W0  |B1  |  1  |     |   |W0  |
   |<-- |  |    |      |    |    |     |W1  |    |     |     |   |W1  |
   +----+--+----+------+----+----+-----+----+----+-----+ ... +---+----+
    south pins: csr_*, scan_*, test_mode, clocks and resets, in the channels

The scripts find every object by query. Macros are found by their master
(``fakeram_256x64`` for signal words, ``fakeram_256x128`` for the signal
queue in ``u_fence`` and for buckets in ``g_lane[N]``, and
``fakeregfile_128x64`` for the connection table) and by the unit in their
instance name. Within a unit they are taken in name order, so that the
first two bucket macros of a lane become B0 and B1.

Outline
-------

We size the core from the measured area of the synthesized netlist and
from the macros. The plan's estimate of about 11,000 um2 of cells left out
the tail-record store of the fence (512 records of 11 bits in flops), so
the first core, sized from it, placed at 63% utilization. Synthesis of the
RTL with the store now gives 14,374 um2 of standard cells at the slow
corner. This is the netlist's total area less the macros' Liberty area
(28,620 um2), which is smaller than their LEF outlines below.

============================== =========== =============== ============
Macro                          Count       Size (um)       Area (um2)
============================== =========== =============== ============
``fakeram_256x64``             8           16.72 x 42.0    5,618
``fakeram_256x128``            16          16.72 x 84.0    22,472
``fakeregfile_128x64``         4           8.36 x 33.6     1,123
Total                          28                          29,213
============================== =========== =============== ============

At 55% starting utilization the core needs (14,374 + 29,213) / 0.55 =
79,249 um2. At 1.5:1 that is 344.78 um by 229.85 um. We round both sides to
the nearest whole sites (0.054 um) and rows (0.27 um), with no margin
between core and die:

- width 6,385 sites, 344.790 um
- height 851 rows, 229.770 um
- area 79,222 um2, aspect 1.501, utilization 55.0% at the synthesized area

The figures above come from the synthesis of commit ace8193. The fence of
commit d5023d5 brings the standard cells to 14,602 um2, which fill 55.3%
of this core, so the outline stands. The scan swap, placement repair and
taps add about 3,350 um2, and the placed design fills 58.5% to 59% of the
core. The floorplan check allows 50% to 62%.

The outline is set in ``flow/settings.tcl`` and is fixed at RTL freeze.

Columns and widths
------------------

Every macro column but the table's holds 168 um of macros and stands on
the south edge. A lane's left column holds two 256x128 bucket macros
(2 x 84 um), and its right column one bucket macro and the two word macros
(84 + 2 x 42 um). The fence has the same height in its two queue columns.
The table column holds four register files, 4 x 33.6 = 134.4 um, and is
placed for its read paths as described below.

Stacked macros keep 0.288 um apart, six M4 tracks. Every macro has a pin
48 nm above its bottom edge, and the first detailed route of abutted
columns left 14 M4 spacing violations between the wire into that pin and
the macro below, one at each joint that carries such a pin. The gap is a
whole number of M4 track pitches (48 nm), so that the pins of the upper
macros stay on tracks. A three-macro column is therefore 168.576 um high,
and the band above it is 229.77 - 168.576 = 61.194 um high.

Table column
------------

The ack stage reads one table bank, compares the row with the ack's PSN
and writes the result into the walk list, in one cycle. The ack logic
gathers beside the west pins (y 40 to 130 um), and the walk list lies in
the walker channel across the west queue column. A register file's read
pins lie in the lowest 6.1 um of its west edge, so with four upright banks
on the south edge they spread over 108 um, and the lowest bank's read data
ran 63 um to the ack logic before it could start across to the walk list.
That bank's paths were the only placed paths short of setup (-0.5 ps with
ideal clocks), while those of the other three banks had 10.5 to 18.4 ps.

The lower two banks (CT0 and CT1) therefore stand upside down, with their
read pins at their top edges:

- The read pins of the four banks then span 80 um. Measured from the
  column's bottom, they lie from 27.5 to 33.6 um (CT0), 61.4 to 67.5 um
  (CT1), 67.9 to 73.9 um (CT2) and 101.8 to 107.8 um (CT3).
- The column stands 17.28 um (64 rows) above the south edge, which puts
  the middle of that span at y 85 um, the middle of the west pin span.
  Its top is at 152.6 um.
- An upside-down register file's pins fall half an M4 track off the grid,
  so each of the two lower banks stands 24 nm higher, and the gap between
  CT1 and CT2 is 0.312 um. The router finds no access point on a pin
  between tracks.

The rows below the column are 15.1 um high after the keep-out, so they get
taps.

The fence keeps the share of the core width that it had in the first
placement, 95 of 330.048 um (28.8%). That placement filled the fence to
40% of its free area (5,620 of 14,190 um2) and the lane slices to 39% on
the mean, so the share balances the two. Of the new width, 28.8% is
99.24 um. We round it to 1,837 sites, 99.198 um, so that the four slices
take whole sites as well: (6,385 - 1,837) / 4 = 1,137 sites, 61.398 um.
From west to east the fence holds:

=================== =========== ============================================
Part                Width (um)  Contents
=================== =========== ============================================
ack logic           22.0        port flops, ack buffer, table read and PSN update
table column        8.36        CT0 to CT3, pins facing west, CT0 and CT1 upside down
queue column        16.72       Q0 and Q1, mirrored, pins facing east
walker channel      35.398      walker, below the tail store in the band
queue column        16.72       Q2 and Q3, pins facing west
=================== =========== ============================================

The tail store serves two read ports, the descriptor intake in the band
and the walker. Placement puts every register of the store in the band,
two thirds of them over the fence and the rest over lane 0.

The table column abuts the west queue column back to back, and the east
queue column abuts lane 0 in the same way. The four lane slices share the
remaining width. Each is 61.398 um wide, with a channel of
61.398 - 2 x 16.72 = 27.958 um between its columns. Neighbouring slices
meet back to back, and lane 3's right column is flush with the east edge by
construction, because the floorplan script computes the slice width from
the outline and the fence width. Slices of a fixed width would leave that
column off the edge, with a strip of short rows beside it. If the lane
count drops to two, each lane takes two slices of the same shape, so the
floorplan does not change.

Keep-outs and edges
-------------------

Rows are cut 2.16 um (8 rows, 40 sites) around every macro. This gives the
M4 pin escapes and their vias room on the pin side, and keeps cells off the
other edges. Abutted sides have no gap, so they lose nothing.

Every macro either touches a core edge or keeps at least 14 um of rows to
it, because shorter row pieces beside a macro get no taps. The floorplan
script stops on a macro that breaks this. The table column is 22 um from
the west edge and 17.3 um from the south edge, its top is 77.2 um below
the north edge, and the other column tops are 61.77 um below it. Lane 3's
right column touches the east edge, and every other column touches the
south edge.

After the keep-outs, the rows give:

=================== ======================= ==============
Region              Rows (um)               Area (um2)
=================== ======================= ==============
ack logic           19.82 x 168, and above  3,600
                    and below the table
                    column
walker channel      31.05 x 168             5,220
each lane channel   23.60 x 168             3,970
north band          344.79 x 61.6           20,810
=================== ======================= ==============

Row widths are whole sites, so they differ from the column gaps less the
keep-outs by up to one site. The rows hold 45,511 um2 in all.

Taps stand every 25 um in each row, with a tap cell at each row end.

Pins
----

========================== ======== ======== ==========================================
Ports                      Edge     Layer    Place
========================== ======== ======== ==========================================
``ack_*``, credit_return   west     M4       y 40 to 130 um, beside the ack logic
``signal_*``               north    M3       x 0 to 99.2 um, over the descriptor intake
``wait_*``                 north    M3       x 99.2 to 283.4 um, over the crossbar
``wake_*``, ``word_*``     east     M4       y 172 to 227 um, on the band only
``csr_*``, ``scan_*``,     south    M3       in the channels, clear of the macros
test_mode, resets,
``cfg_clk``
``core_clk``               south    M3       channel point nearest the middle
========================== ======== ======== ==========================================

South pins keep to the channels, because the macros on the south edge
block M1 to M4. Vertical pins use M3 rather than M5 so that they never meet
the M5 straps. The 184 east pins take 55 um at about 0.3 um each, well
above the M4 pitch of 48 nm. The clock pin lands at x = 179.8 um, 7.4 um
east of the middle, at the west end of lane 1's channel.

Power grid
----------

========= =============== ============ ==========================================
Layer     Width (um)      Pitch (um)   Use
========= =============== ============ ==========================================
M1, M2    0.018           row          rails along every row
M5        0.12            5.4          block straps, also over the macros
M6        0.288           5.4          block straps
M7        0.544           5.4          block straps
M8        2.0             12.5         top grid, horizontal
M9        4.0             50           top grid, vertical, the block's supply pins
========= =============== ============ ==========================================

Each pitch holds one VDD and one VSS strap, half a pitch apart. The SRAM
supply pins are horizontal M4 bars across each macro. The M5 straps cross
them at 5.4 um, so each macro is fed by at least three pairs of straps.

The vias between M6 and M7 and between M7 and M8 are spread to an 80 nm
cut pitch, and those between M8 and M9 to 114 nm. The generator's default
arrays break the technology's cut spacing on these layers.

M8 and M9 are the top level's grid over the block. We assume that the
chip's bumps of each rail stand 50 um apart and land on the M9 straps, so
the static drop is judged from feed points on M9 at 50 um per rail, never
from every strap. Each bump's pad covers about 16 um of its strap, and the
analysis feeds five points along it.

The first grid had 0.544 um M7 straps every 21.6 um and 1.6 um M8 and M9
straps every 50 um. At the block's 247 mW (3.1 W/mm2, from the workload
run) sign-off read 19.7% of drop on VDD and 29.6% on VSS, and feeding each
bump over a 16 um pad instead of one point still left 15.5%. By hand, M7
and M8 each cost about 5%, because each M7 strap carried the current of a
21.6 x 50 um area over 25 um at 0.74 ohm/um. Four times the M7 straps,
M8 straps of 2 um (the widest allowed) every 12.5 um and M9 straps of 4 um
bring both below 1.5% by the same estimate. The M7 straps take about 20% of
its tracks, which the router had to spare.

Scan
----

The floorplan stage swaps every flop for its scan twin (``DFFHQN`` to
``SDFH`` of the same drive, under the same name). After global placement
the chains are stitched by location:

- 16 chains. Chain 15 holds the cfg_clk registers alone, and chains 0 to 14
  share the core_clk registers in vertical stripes of equal count.
- Each core chain runs north through the west half of its stripe and back
  south through the east half, so it starts and ends near the south edge.
  Its scan pins are then moved to the channel points nearest its first and
  last registers. They had no loads when the pins were first placed.
- A register that samples another clock domain or a reset port is followed
  directly by the register that it feeds, and never ends a chain.
- ``SDFH`` has only QN, so data inverts at every stage. A shift test must
  expect that.
- Each ``scan_out`` leaves through an AND gate with ``test_mode``, so the
  scan outputs stay low in functional mode.
- ``scan_en`` reaches every scan register and clock gate through a buffer
  tree of at most 24 loads a net, built by location.

Placement
---------

Placement runs at the slow corner with ideal clocks and the functional
constraints, with test mode held off and scan_en left free, so that the
shift paths are timed with the rest. The steps are:

- timing-driven global placement at a target density of 0.55
- scan stitching, the scan pins moved next to their chains, and the enable
  tree
- electrical repair, legalization, setup repair and a second legalization

Repair may use LVT and SLVT cells. RVT cells are barred, because with them
free the repair moved thousands of cells to RVT and left some of them on
failing paths.

Synthesis aims at 90% of the period, 720 ps, and leaves the other 80 ps
for the wires that placement adds, because slack that synthesis sees as
spare goes to smaller cells. Placement and sign-off time the full 800 ps
with the constraints' 25 ps of setup uncertainty.

Placement also writes ``timing.rpt`` with the worst setup slack, the total
negative slack and the worst hold slack, in ps, which
``scripts/check_slack.py`` holds against ``signoff/pending``. Hold is not
repaired before the clock tree is built, so the hold figure there is
ideal-clock hold at the ports and between registers.

Clock tree
----------

The clock enters on the south edge and the tree is built from there over
the whole core. Both corners are loaded from the tree on, so that hold
repair sees the fast corner while setup repair works at the slow one.

- Leaf clusters hold at most 20 sinks within 40 um, and their drivers are
  sized to 70% of their load limit. A flop added by an ECO can join a leaf
  without a new buffer.
- The tree is bounded to 40 ps of skew, since the port budgets count from
  the registers' mean arrival and the port registers must stay near it.
- Clock wires are estimated on M5, whose resistance is about 19 ohm/um,
  where the platform's default assumes 51.
- The SRAM clock pins are taken off the clock net before the tree is built.
  Each SRAM then gets its own clock buffer beside its pins, fed from a tree
  net one or more levels above the leaves. The net is chosen so that the
  SRAM clocks about 40 ps ahead of the registers' mean, measured on the
  placement's wires and again on the global route's. This covers the
  macros' 50 ps hold with few buffers and costs the SRAM-to-register paths
  nothing that they cannot spare.
- Once the tree stands, the constraints are read again, so that the port
  budgets count from the tree's mean arrival, and setup and hold are
  repaired.

A first try hung the SRAM pins straight on tree nets up to 150 um away.
The long wires clocked them up to 305 ps late, and setup fell to -271 ps on
the fence's table reads. The buffers fixed that.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF and the flow settings.
It fails on a wrong outline, a utilization outside 50% to 62%, a row or cell
inside a keep-out, a macro off its column, edge rule or orientation, a pin
on the wrong edge or layer, signal layers above M7, more than 25% SLVT
cells, and on scan chains that are not 16, cross a clock domain or end on a
synchronizer's first stage.

``scripts/check_layout.py`` reads the routed DEF and its extracted
parasitics. It holds the outline to 1.5:1 within 0.5% and the starting
utilization to 55% within 1.5 points, computed from the synthesized netlist
as under Outline. The routed utilization (placed cells without fill, decap
and taps, plus macros, over the core) must stay at or below 70%, to keep
room for the two ECOs. At most 25% of the placed cells may be SLVT. It also
times the clock tree at both corners against the limits of *Specification*,
section Clocks, resets and modes.
