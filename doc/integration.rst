Integration notes
=================

The signal and wait engine is delivered as one hard block,
``signal_wait_engine``, with a core of 330 x 220 um in ASAP7 and the die
equal to the core. Signals and the block's power grid use M1 to M7, and
M8 and M9 over the block carry the chip's grid. Pins sit on all four edges
on M3 and M4. Their positions, and the outline, are given in *Floorplan*,
and the behaviour at the ports in *Interface*.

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
- ``core_clk`` enters on the south edge near the middle, and ``cfg_clk``
  elsewhere on the south edge. The block's Liberty views carry its clock
  insertion delay, and the chip balances its tree against it.
- ``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
  released at any time. Each is synchronized inside the block, and each must
  stay low for at least three cycles of its own clock with that clock
  running.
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

Power grid
----------

The block has one supply pair, VDD and VSS. Its own grid is M1 and M2 rails
with straps on M5, M6 and M7. M8 and M9 over the block carry the chip's
grid, with straps of each rail 2 um wide every 12.5 um on M8 and 4 um wide every 50 um on M9,
and the block's supply pins are its M9 straps. The chip's grid must
lie on these tracks. *Floorplan* gives widths, offsets and via rules.

Our IR analysis assumes the following, and the chip must confirm it:

- Bumps at 50 um pitch per rail, landing on the M9 straps.
- Feed points on M9 at the bumps only, never along every strap. Over the
  344.79 x 229.77 um block that gives 35 bumps per rail, 5 on each of its 7
  M9 straps, and each bump is fed over five points along the 16 um of
  strap under its pad.
- The specification's static drop limit of 3% per rail is shared between
  the chip and the block, because their drops add. The block's share has still to be agreed
  with the chip. Until then we assume the block may use the whole 3%,
  measured from its M9 feed points, and the chip's drop from the bumps to
  those points must be counted separately. If the chip keeps part of the
  3%, the block's analysis is rerun against the smaller share.
- The macros draw about 90 mW by the figures in *Specification*, section
  Memories. The cells' share comes from the activity of the workload run.

Hand-off views
--------------

The Makefile builds these views from a clean checkout, for the base and for
each ECO revision.

=========  =======================================================================
View       Contents
=========  =======================================================================
GDS        Full layout, standard cells and macros merged, M1 to M9
LEF        Abstract with the signal pins on M3 and M4, the M9 supply pins and
           obstructions over the routing layers
Liberty    Timing views at the slow corner (SS, 0.63 V, 100 C) and the fast
           corner, with the block's clock insertion delay
Netlist    Routed Verilog with the scan chains stitched
SPEF       Extracted parasitics for each corner
SDC        Constraints for the func and shift modes, with the port budgets above
=========  =======================================================================

Each ECO revision also comes with the list of cells it added or moved. Any
timing figure that rests on the SRAM macros is an estimate, because their
Liberty views are typical-only abstracts.
