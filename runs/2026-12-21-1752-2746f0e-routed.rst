First routed run and first whole sign-off
=========================================

Run of 2026-12-21 17:52, commit 2746f0e, the RTL of d5023d5 with the
constraints of 73635d4. This is the first run through clock tree, global
route, fill, detailed route, extraction and GDS, and the first whole
``signoff run`` of the routed block (started 17:57, both modes).

Getting there
-------------

Four earlier attempts on the way failed and decided the flow:

- The clock-tree stage first hung each SRAM clock pin straight on the
  nearest tree net with the best arrival, up to 150 um away. The long wires
  clocked the SRAMs up to 305 ps late, and setup fell to -271 ps on the
  fence's table reads. Each SRAM now gets its own clock buffer beside its
  pins, fed from a tree net one level or more above the leaves, and the
  choice is corrected on measured arrivals. The SRAMs then clocked 8 to
  56 ps ahead of the register mean.
- With ``test_mode`` free in the flow, the reset bypass and the scan-out
  gates were timed at the functional clock, a path no mode has
  (``core_rst_n`` to ``signal_ready`` at -140 ps). The flow now holds test
  mode off, and the shift mode holds the resets inactive.
- Global route stopped with GRT-0080 on ``scan_in[0]`` and then on
  ``scan_out[15]``: the scan pins, moved to their chains after placement,
  landed on the track of another south pin (``csr_address[2]``). The move
  now skips taken points.
- The first detailed route (17:28) ended with 14 M4 spacing violations,
  one at each joint of abutted macros that carries the pin 48 nm above a
  macro's bottom edge. Stacked macros now keep six M4 tracks (0.288 um)
  apart. A first gap of one row (0.27 um) put 3,245 macro pins off the M4
  tracks, and detailed routing stopped with DRT-0073.

Results
-------

.. code-block:: text

   wns max -32.86
   tns max -10633.14
   worst slack min 4.91
   -32.86  u_fence.g_queue[2].u_queue.u_macro/rd_out[2] -> u_fence.g_table[0].u_table.u_macro/wdata_in[1]

============================== =============== =============== ===============
Figure                         Clock tree      Global route    Final (extracted)
============================== =============== =============== ===============
Setup WNS (ps)                 -55.4           -40.6           -32.9
Setup TNS (ps)                 -25,636         -16,828         -10,633
Hold WNS, both corners (ps)    4.2             5.1             4.9
Router violations                                              0
============================== =============== =============== ===============

The worst paths are the fence's walker loop, SRAM to SRAM: queue read data
through the walker to the next table write or queue address. Of the
-32.9 ps, 46 ps is skew between the two SRAMs: the queue macro was clocked
at 281 ps and the table at 235 ps, both ahead of the register mean but by
different amounts. Global routing kept no overflow (19 gcell edges above
the adjusted capacity, all with free tracks), detailed routing closed
clean in 37 s, and the GDS merge took 19 s.

The project's layout check on this DEF and its SPEF passed every item:
routed utilization 60.4%, SLVT 17.8% of 116,576 cells, core_clk insertion
328 ps and skew 39.1 ps at SS (24.9 ps at FF), SRAM clocks 24.7 to 58.0 ps
ahead of the register mean at SS. The scan shift check passed on all 16
chains (1,645 to 1,648 flops, and 62 on cfg_clk), and the reset check found
no unknown control output.

Sign-off
--------

The whole run took about 80 minutes. Lines of the report:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 137 s
           fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": csr_write_data[10], ...
           fail listed: 3 [[allow]] names that match no finding: unread_input wait_request[15:14], unread_input signal_descriptor[47:45], unread_input scan_in
   FAIL  equiv        4 of 6 items passed, 1187 s
           fail outputs: 16 of 234 outputs differ from the synthesised netlist: scan_out[0], ...
           fail registers: 24753 of 24753 registers' next states differ from the synthesised netlist
   FAIL  electrical   12 of 13 items passed, 1218 s
           fail port_buffers: 24 ports meet logic with no buffer or pad between: ack_valid, cfg_rst_n, core_rst_n, csr_req, scan_out[0] and 19 more
   FAIL  slack        35 of 36 items passed, 1245 s
           fail setup/func/SS: -0.032238 ns (at least 0), u_fence.g_queue[2].u_queue.u_macro/rd_out[2] to u_fence.g_table[0].u_table.u_macro/wdata_in[3]; 734 of 53421 endpoints miss, by 9.113 ns in all
   FAIL  rtl          3 of 6 items passed, 1396 s
   FAIL  gatesim      19 of 20 items passed, 1896 s
           fail final/test=directed: ... scan_out 0xfefb in functional mode
   FAIL  ir           0 of 2 items passed, 3142 s
           fail drop/VDD: 19.729 % (at most 3), 138 mV at u_fence.g_table[0].u_table.u_macro (26.18, 16.944)
           fail drop/VSS: 29.612 % (at most 3), 207 mV at u_fence.g_table[0].u_table.u_macro (26.18, 16.56)

Passed: lock, size, placement, design, grid, crossings, bench, coverage,
parasitics, corners, lvs, macros, power (247 mW), drc, mutants and routing.
The timing audits of both modes were still running after 80 minutes and
are not reported here.

Diagnosis and fixes
-------------------

- equiv, rtl: the scan that the layout flow inserts was not declared, so
  every register's next state differed by its scan mux. The configuration
  now lists it under ``[[inserted]]`` with ``scan_en`` and ``test_mode``
  held at 0.
- gatesim: the directed run's test-mode step raises ``test_mode``, and the
  netlist's scan outputs then carry the chains' last stages, where the RTL
  ties them low. The testbench now judges ``scan_out`` only while
  ``test_mode`` is low, as the specification states.
- electrical: placement now puts a buffer on every switching port.
- structure: bits 31:9 of ``csr_write_data``, which no register takes, were
  never listed, the reserved descriptor and wait fields were listed as bit
  ranges, which the check does not read as names, and ``scan_in`` is read
  once the chains are stitched. The ``[[allow]]`` list now names each
  unread bit and leaves ``scan_in`` out.
- setup: the SRAM buffers are chosen again on the global route's wires and
  trimmed in size, and routed repair runs after detailed routing.
- IR: at 247 mW (3.1 W/mm2) the grid dropped 10% on average. A trial with
  each bump fed over a 16 um pad instead of one point read 15.5% on VDD, so
  the grid itself was too weak. By hand, M7 (0.544 um every 21.6 um) and M8
  (1.6 um every 50 um) each cost about 5%. The grid now has M7 straps every
  5.4 um, M8 straps of 2 um every 12.5 um and M9 straps of 4 um.

Not checked in this run: the timing audits, and ``make equivalence`` on
this netlist.
