Integration notes
=================

The signal and wait engine is delivered as one hard block,
``signal_wait_engine``, with a core of 344.79 x 229.77 um in ASAP7 and the
die equal to the core. Signals and the block's power grid use M1 to M7, and
M8 and M9 over the block carry the chip's grid. Signal pins sit on all four
edges, on M3 at the north and south edges and on M4 at the west and east
edges. The behaviour at the ports is given in *Interface*, and the reasons
for the pin placement in *Floorplan*, section Pins.

Pins
----

The table is read from the pins of the routed DEF of the base with the
table column (commit 0edb1c9 and later). Places are the pin
centres along their edge, in um from the die's south-west corner (y on the
west and east edges, x on the north and south edges). The M4 pins are
84 x 24 nm and the M3 pins 18 x 38 nm.

=====  ============================  ======  =====  =====  ================
Edge   Ports                         Dir     Count  Layer  Place (um)
=====  ============================  ======  =====  =====  ================
West   ``credit_return``             out     1      M4     40.09
West   ``ack_reserved``              in      1      M4     40.19
West   ``ack_psn[23:0]``             in      24     M4     50.94 to 109.21
West   ``ack_valid``                 in      1      M4     81.85
West   ``ack_connection[8:0]``       in      9      M4     97.50 to 108.83
North  ``signal_descriptor[111:0]``  in      112    M3     5.01 to 97.39
North  ``signal_valid``              in      1      M3     96.45
North  ``signal_ready``              out     1      M3     99.19
North  ``wait_request[95:0]``        in      96     M3     99.26 to 228.07
North  ``wait_ready``                out     1      M3     189.55
North  ``wait_valid``                in      1      M3     189.91
East   ``wake_data[95:0]``           out     96     M4     172.09 to 200.32
East   ``wake_ready``                in      1      M4     179.96
East   ``wake_status[1:0]``          out     2      M4     180.16 to 180.25
East   ``wake_valid``                out     1      M4     180.44
East   ``word_data[79:0]``           out     80     M4     180.54 to 189.18
East   ``word_ready``                in      1      M4     189.28
East   ``word_status[1:0]``          out     2      M4     189.37 to 189.47
East   ``word_valid``                out     1      M4     189.56
South  ``scan_in[15:0]``             in      16     M3     1.92 to 307.02
South  ``csr_write_data[31:0]``      in      32     M3     5.01 to 69.09
South  ``scan_out[15:0]``            out     16     M3     27.12 to 321.70
South  ``scan_en``                   in      1      M3     116.47
South  ``csr_address[11:0]``         in      12     M3     124.17 to 129.72
South  ``core_rst_n``                in      1      M3     124.89
South  ``test_mode``                 in      1      M3     126.98
South  ``cfg_rst_n``                 in      1      M3     128.56
South  ``cfg_clk``                   in      1      M3     128.78
South  ``csr_write``                 in      1      M3     128.93
South  ``csr_ack``                   out     1      M3     129.28
South  ``csr_req``                   in      1      M3     129.36
South  ``csr_read_data[31:0]``       out     32     M3     130.58 to 132.88
South  ``core_clk``                  in      1      M3     179.83
=====  ============================  ======  =====  =====  ================

That is 36 pins on the west edge, 212 on the north, 184 on the east and
117 on the south, 549 in all. The wake-up and write-through buses
interleave on the east edge. The scan pins stand at the south channel
points nearest the first and last registers of their chains (*Floorplan*,
section Scan).

Edges and budgets
-----------------

Budgets are external delays, measured from the mean clock arrival at the
block's port registers. They are the figures the chip must meet outside the
block.

=====  ===================  ============================================================  ========  ======
Edge   Interface            Ports                                                         Clock     Budget
=====  ===================  ============================================================  ========  ======
West   Ack updates          ``ack_valid``, ``ack_connection``, ``ack_psn``,               core_clk  520 ps
                            ``ack_reserved`` in
West   Credit return        ``credit_return`` out                                         core_clk  520 ps
North  Signal descriptors   ``signal_valid``, ``signal_descriptor`` in, ``signal_ready``  core_clk  320 ps
                            out
North  Wait requests        ``wait_valid``, ``wait_request`` in, ``wait_ready`` out       core_clk  320 ps
East   Wake-ups             ``wake_valid``, ``wake_data``, ``wake_status`` out,           core_clk  360 ps
                            ``wake_ready`` in
East   Write-throughs       ``word_valid``, ``word_data``, ``word_status`` out,           core_clk  360 ps
                            ``word_ready`` in
South  Register port        ``csr_*``                                                     cfg_clk   5 ns
South  Scan                 ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out  shift     5 ns
South  Clocks and resets    ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
=====  ===================  ============================================================  ========  ======

The ack inputs go straight into flops at the west pins and ``credit_return``
comes straight from a flop there, because the transport sits across the die
and the 520 ps leave only 280 ps inside the block. The chip must route these
wires across the die within the budget, without a repeater flop. Port loads
and drivers are taken as ``BUFx4_ASAP7_75t_R`` and 4 fF.

Clocks and resets
-----------------

- ``core_clk`` runs at 800 ps and ``cfg_clk`` at 10 ns. They are
  asynchronous to each other. In shift mode both run at 10 ns.
- ``core_clk`` enters on the south edge at x = 179.83 um, and ``cfg_clk``
  at x = 124.97 um. The block's timing views carry its clock insertion
  delay (see Timing views), and the chip balances its tree against it.
- ``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
  released at any time. Each is synchronized inside the block, and each must
  stay low for at least three cycles of its own clock with that clock
  running. The timing views give them a setup arc and no hold arc, because
  their hold is not checked.
- After ``core_rst_n`` rises the block initialises for 256 cycles and then
  returns 8 credits. *Interface*, section Resets, gives what each reset
  alone does.

What the chip must do
---------------------

- Clear the transport's credit count with ``core_rst_n``, from the same
  reset net, so that a core reset of the block never leaves the transport
  holding credits. The transport sends acks only with credits.
- Connect ``ack_reserved`` to the transport. The base ignores it until the
  ack flush revision is approved, and the transport should drive it low until
  then.
- Run the register requester on ``cfg_clk`` and reset it with ``cfg_rst_n``.
  It must hold ``csr_write``, ``csr_address`` and ``csr_write_data`` stable
  from ``csr_req`` rising until ``csr_ack`` is high, and raise a new request
  only once ``csr_ack`` is low.
- Drive ``test_mode`` and ``scan_en`` low in functional operation. For
  shift, run both clocks at 10 ns with ``test_mode`` and ``scan_en`` high,
  and keep both resets high. The block has 16 chains on ``scan_in`` and
  ``scan_out``. Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by
  ``cfg_clk``, so both clocks must toggle during shift.
- Leave the scan outputs unconnected to functional logic. They are held low
  in functional mode.
- Give the block's instance no further timing derate. Its timing views were
  written with the block's own derates in force.

Power grid
----------

The block has one supply pair, VDD and VSS. Its own grid is M1 and M2 rails
with straps on M5, M6 and M7. M8 and M9 over the block carry the chip's
grid, with straps of each rail 2 um wide every 12.5 um on M8 and 4 um wide
every 50 um on M9, and the block's supply pins are its M9 straps. The chip's
grid must lie on these tracks. *Floorplan* gives widths, offsets and via
rules.

Our IR analysis assumes the following, and the chip must confirm it:

- Bumps at 50 um pitch per rail, landing on the M9 straps.
- Feed points on M9 at the bumps only, never along every strap. Over the
  block that gives 35 bumps per rail, 5 on each of its 7 M9 straps, and
  each bump is fed over five points 3 um apart along the 16 um of strap
  under its pad, 175 points per rail.
- The macros draw about 90 mW by the figures in *Specification*, section
  Memories. The cells' share comes from the activity of the workload run.

========  =================================  ================================
Rail      M9 straps, x (um)                  Bump centres on each strap, y (um)
========  =================================  ================================
VDD       37.5, 87.5, 137.5, ... 337.5       20, 70, 120, 170, 220
VSS       12.5, 62.5, 112.5, ... 312.5       20, 70, 120, 170, 220
========  =================================  ================================

The whole run of 2026-12-23 23:03 on the layout of commit de183bc read a
static drop of 2.43% on VDD and 2.80% on VSS (17.0 and 19.6 mV),
measured from these feed points with ideal supplies there. The drop of the
chip's grid from the bumps to the feed points adds to it. The
specification's limit of 3% per rail is shared between the chip and the
block, and the block's share has still to be agreed. If the whole 3% is
counted from the bumps, the chip's grid may drop at most 0.60% on VDD and
0.21% on VSS. If the chip needs more, the block's analysis is rerun against
the smaller share.

Hand-off views
--------------

``make handoff`` builds every view from the final stage's routed database
into ``build/flow/handoff/``. The same targets serve each ECO revision:
``HANDOFF_DB`` names the routed database and ``HANDOFF_OUT`` the folder,
and ``HANDOFF_GDS`` the layout if it does not lie beside the database.
``make signoff`` builds them for the base and for each revision that is
laid out, into ``build/eco/NAME/handoff/``, which is ECO 2. Each view that the layout
tool writes comes from a session of its own, with the log in ``work/``
under the output folder.

==========  ==================================  ==============================================
View        File                                Contents
==========  ==================================  ==============================================
GDS         ``signal_wait_engine.gds``          The flow's merged layout, M1 to M9
LEF         ``signal_wait_engine.lef``          Abstract: every port as a pin on its layer, the
                                                supply pins, and each used layer blocked over
                                                the whole die
Liberty     ``signal_wait_engine_ss.lib``,      Timing views, one for each corner (see Timing
            ``_tt.lib``, ``_ff.lib``            views)
Netlist     ``signal_wait_engine.v``            Routed Verilog with the scan chains stitched,
                                                without fill, decap and tap cells
SPEF        ``signal_wait_engine_ss.spef``,     Extracted parasitics, written in each corner's
            ``_tt.spef``, ``_ff.spef``          session
SDC         ``signal_wait_engine_func.sdc``,    Constraints of each mode as sign-off reads them,
            ``_shift.sdc``                      with the port budgets resolved
==========  ==================================  ==============================================

The whole run of 2026-12-23 23:03 (commit de183bc) built every view of
the base, and the sign-off of ECO 2 at commit 7b741d6 those of ECO 2. The
late clock-to-output of ``credit_return`` reads 449.1 ps in the SS view and
261.2 ps in the FF view of both, so each corner has its own delays. The first build, from the
database of the run of 2026-12-21 19:27 (commit cd58d2c), was read back in
full:

==========  ================  ================================================================
View        Size (bytes)      What was read
==========  ================  ================================================================
GDS         180,816,682       Copy of the flow's GDS
LEF         189,112           551 pins against 551 DEF pins, none missing and each on its
                              DEF layer (329 on M3, 220 on M4). VDD and VSS have their 7 M9
                              straps each, their M8 straps and the ends of the lower grid at
                              the die edge. Obstructions cover M1 to M9 over the whole die.
Liberty     1,413,173 (SS)    Clock pins ``core_clk`` and ``cfg_clk``, arcs on 503 of the 549
            1,437,256 (TT)    ports, all three read by OpenSTA
            1,418,254 (FF)
Netlist     16,272,549        Links in OpenSTA: 119,448 instances, 549 ports, 122,615 nets.
                              The same file as the final stage's netlist.
SPEF        175,135,053       122,446 nets each. The SS file annotates every driver of the
            to 175,135,287    netlist but 169, which have no load (156 unused SRAM read bits
                              and 13 unused adder carries).
SDC         277,607 (func)    Both read against the netlist without a warning
            278,308 (shift)
==========  ================  ================================================================

The 46 ports without an arc are the 29 unread inputs of the base
(``ack_reserved``, ``csr_write_data[31:9]``, ``signal_descriptor[47:45]``
and ``wait_request[15:14]``), ``test_mode``, which the functional mode
holds at 0, and the 16 ``scan_out`` ports, which ``test_mode`` holds low.

The abstract's obstructions reach 23 nm beyond the die's south and north
edges (y = -0.023 to 229.793 um). The chip should leave that much between
the block and a neighbour above or below it.

The three SPEF files carry the same wires, because ASAP7 has one set of
extraction rules. The total capacitance of every net is the same in all
three. Each extraction splits the resistors of a few nets a little
differently (35 nets between the SS and FF files, whose summed resistance
differs by at most 0.53%).

Timing views
------------

The timing views model the block as one cell with its port checks, arcs
and clock tree delays. Each corner is written in a session that has only
that corner's libraries loaded, because with several corners loaded the
fast view can take the slow corner's clock-to-output delays and hide hold
misses at the top. Each session extracts the routed wires, reads them back, and reads a
copy of the functional SDC without its ``set_driving_cell`` lines, made in
the build folder, so that the block's assumed port drivers stay out of the
arcs. The chip gives its own drivers. The copy keeps ``scan_en`` free, as
the layout flow reads it, so that the scan inputs get arcs too.

======  ===============  =========  =============  ====================  ======================
View    Cells            Corner     Min period     core_clk tree path    ``credit_return``
                                                   (min to max)          clock to output (late)
======  ===============  =========  =============  ====================  ======================
Base    0.63 V, 100 C    SS         796.6 ps       217.4 to 305.6 ps     449.1 ps
Base    0.70 V, 25 C     TT         660.9 ps       163.2 to 229.5 ps     330.0 ps
Base    0.77 V, 0 C      FF         597.0 ps       132.5 to 186.3 ps     261.2 ps
ECO 2   0.63 V, 100 C    SS         796.6 ps       217.5 to 305.6 ps     449.1 ps
ECO 2   0.70 V, 25 C     TT         660.9 ps       163.2 to 229.5 ps     330.0 ps
ECO 2   0.77 V, 0 C      FF         597.0 ps       132.5 to 186.3 ps     261.2 ps
======  ===============  =========  =============  ====================  ======================

The base's figures come from the views of the whole run of 2026-12-23
23:03 (commit de183bc) and ECO 2's from those of its sign-off at commit
7b741d6, at the rising edge with 0 ps of clock transition and, for the
output, at the least load of its table, the later of its rising and
falling arcs. The SS minimum period leaves 3.4 ps of the 800 ps period
in both. The revision's four new flops hang beside registers on existing
leaves, so its tree paths are the base's within 0.1 ps.

- The functional mode is modelled. Shift mode has no view, and the block's
  sign-off times it.
- The views leave out the SDC's exceptions that are given with ``-to`` or
  ``-through``, which here are the bounds between ``core_clk`` and
  ``cfg_clk`` inside the block. No port arc crosses between the clocks:
  every ``csr_*`` arc is related to ``cfg_clk`` alone, and each scan input
  to the clock of its chain.
- The SDC files keep the port drivers and loads of the block's own
  analysis. Their port budgets count from one register's clock pin, named
  by ``-reference_pin``, chosen as the one nearest the tree's mean arrival at
  SS on the extracted wires.

SRAM views
----------

The 28 SRAMs have typical-only Liberty views, and the same view serves at
SS, TT and FF under twice the cells' derate (10% against 5%). Every arc of
the timing views that passes an SRAM, and the block's minimum period, which
is set by paths from SRAM to SRAM, are therefore estimates. The power of
the sign-off run (248 mW in the whole run of 2026-12-23 23:03) and the IR drop above rest on the
specification's figures for the SRAMs' power, and are estimates too.

Open items
----------

- Setup is met by a few picoseconds at SS (see the README for the figures
  of the whole run of 2026-12-23 23:03), on paths from the queue SRAMs'
  read data. The timing views therefore have little room on the SRAM paths,
  which rest on the SRAMs' typical-only views.
- The workload run measures 0.970 acks and 0.970 released signals per
  cycle, against a goal of 1.0 each. A waiting recheck takes one table read
  cycle in 32 from the acks. The ack rate stays above the 0.952 acks per
  cycle of an 800 Gb/s port at 84-byte frames.
- ECO 2 is laid onto the routed base and its views are built (see the
  README for its sign-off). The ECO stage gave 28 base gates on the read
  path that the patch lengthens a faster threshold voltage in place.
- ECO 1 is not laid out: its patch on the routed base exceeds the cell
  limit of the revision, so it has no database and no views. Its RTL and
  testbench pass their checks.
