Whole CI sequence on the committed fence
========================================

Run of 2026-12-21 15:50, RTL of commit d5023d5, the fence with the wider
write buffer. We ran the whole CI sequence (``make -k test``) from clean
stamps, with 8 threads for placement, on the outline of the run of 14:37.
Synthesis gave 93,093 cells (24,753 registers) and 14,602 um2 of standard
cells, 55.3% of the core. The outline therefore stands.

An earlier pass of the same sequence (placement ended 15:32) had
synthesized and placed a working copy of ``fence_unit.sv`` from 15:27. That
file went back to the committed text at 15:35, while the early sign-off run
was going, and the first equivalence step then failed as it should. It
found the netlist NOT-EQUIVALENT (exit 1) at the table's write address
(``u_fence.g_table[0].u_table.u_macro`` pin ``waddr_in[6]``), which the
edit had touched. Its other figures were WNS 0.0 (+17.2 ps), hold -1.6 ps and utilization
58.8%. We ran the sequence once more on the committed RTL, and that run is
the one below.

.. code-block:: text

   wns max -1.65
   tns max -1.65
   worst slack min -3.47
     -1.65  u_fence.g_queue[2].u_queue.u_macro/rd_out[17] -> u_fence.ready_register$_DFF_P_/D

One endpoint misses by 1.65 ps. Setup repair started from 2,476 failing
endpoints and left that one. The ten worst paths all start at queue
macro 2:

========= ================================================================
Slack ps  Path from ``u_fence.g_queue[2].u_queue.u_macro``
========= ================================================================
-1.65     ``rd_out[17]`` to ``u_fence.ready_register``
0.19      ``rd_out[17]`` to table 3 ``wdata_in[32]``
0.97      ``rd_out[2]`` to table 3 ``wdata_in[24]``
1.17      ``rd_out[17]`` to table 3 ``waddr_in[1]``
1.27      ``rd_out[2]`` to table 3 ``wdata_in[12]``
1.60      ``rd_out[17]`` to table 0 ``waddr_in[3]``
2.01      ``rd_out[2]`` to table 2 ``wdata_in[18]``
2.31      ``rd_out[17]`` to table 3 ``waddr_in[4]``
2.88      ``rd_out[2]`` to table 3 ``waddr_in[0]``
3.16      ``rd_out[2]`` to table 3 ``wdata_in[39]``
========= ================================================================

These are the walker's read data feeding the next table write and the
intake's ready, in one cycle. The 100 worst core_clk endpoints are all of
this kind, down to 11.3 ps, so every lane path has more slack than that.
The worst hold slack is again a scan input straight into the SI pin of the
first register of its chain (``scan_in[4]`` to
``u_registers.access_address[1]``), with ideal clocks.

=================== ============== ============== ==============
Figure              Run of 13:52   Run of 14:37   This run
=================== ============== ============== ==============
RTL                 711fae6        ace8193        d5023d5
Synthesized cells   87,901         91,100         93,093
Cell area (um2)     14,032         14,374         14,602
Placed cells        97,283         99,375         101,941
Utilization         63.4%          58.5%          58.9%
WNS (ps)            -180.2         0.0 (+9.6)     -1.65
TNS (ps)            -340,786       0              -1.65
Worst hold (ps)     -2.0           -1.4           -3.5
SLVT share          15.1%          17.8%          17.5%
Overflow            0.099          0.100          0.099
=================== ============== ============== ==============

The check results and the time of each stage:

=================== ============ =======================================================
Stage               Time (s)     Result
=================== ============ =======================================================
function            347          lock, design, bench, mutants PASS, goals OPEN (listed)
model-tests         1            23 passed
synthesis           58           93,093 cells
floorplan           5            344.79 x 229.77 um, 24,753 scan flops
placement           179          including the picture
early sign-off      294          SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions,
                                 constrained, sdc), about 107,300 timed endpoints
floorplan check     5            0 failed
slack check         1            setup and hold OPEN, both listed in ``signoff/pending``
equivalence         52           EQUIVALENT in both steps (37 s and 12 s)
Total               942          15 min 42 s
=================== ============ =======================================================

Unchecked: no clock tree, hold repair or routing, so routing overflow,
DRC and the real hold figures are unknown. Timing rests on the macros'
typical-only views with a 10% derate and is an estimate.
