First placement with four lanes
===============================

Run of 2026-12-21 13:52, RTL of commit 711fae6 with the fence RTL of 13:44,
which was not yet committed. Synthesis, floorplan, power grid, scan and
placement ran at full size with ``LANES`` = 4, on the first outline of
330.048 x 220.32 um. That outline was sized from the plan's estimate of
11,000 um2 of cells.

Synthesis gave 87,901 cells (24,445 registers) and 42,652 um2, of which
14,032 um2 are standard cells and the rest the macros' Liberty area. By
its own estimate of the layout it missed 800 ps by 337 ps, and it then
stopped aiming at the clock and built for what it judged in reach.

Placement ended 180 ps short. Setup repair started from 10,300 failing
endpoints and left 3,652. From ``timing.rpt`` and ``worst_paths.txt``:

.. code-block:: text

   wns max -180.17
   tns max -340785.94
   worst slack min -2.00
     -180.17  g_lane[1].u_lane.g_bucket_bank[0].g_part[1].u_bucket.u_macro/rd_out[69] -> g_lane[1].u_lane.g_bucket_bank[0].g_part[1].u_bucket.u_macro/ce_in
     -171.77  g_lane[0].u_lane.g_bucket_bank[0].g_part[0].u_bucket.u_macro/rd_out[3] -> g_lane[0].u_lane.u_wake_queue.used[1]$_DFF_P_/D

The worst paths were the lanes' bucket read-modify-write and overflow
compares, then the fence's queue reads:

========= ================================================================
Slack ps  Path
========= ================================================================
-180.17   lane 1 bucket macro ``rd_out[69]`` to bucket macro ``ce_in``
-171.77   lane 0 bucket macro ``rd_out[3]`` to ``u_wake_queue.used[1]``
-168.45   lane 2 ``stage2_word[2]`` to ``u_overflow.mark[5]``
-165.65   lane 2 bucket macro ``rd_out[34]`` to ``u_wake_queue.used[2]``
-159.71   lane 0 word macro ``rd_out[1]`` to ``stage2_answered``
-159.19   fence queue macro 2 ``rd_out[10]`` to ``bypass_row[19]``
========= ================================================================

We read two causes. Synthesis had given up the clock, so the four-waiter
compares were built as long chains that repair could not shorten. The
outline was also too small, because the estimate left out the fence's
tail-record store. Placed utilization was 63.4% and failed the floorplan
check's limit of 62%.

The fixes that followed were a shorter bucket and overflow path in the lane
RTL (commit 61e5c03), a synthesis aim of 720 ps that leaves 80 ps for
placement's wires, and an outline sized from the measured cell area. Their
results are in the records of the runs of 14:37 and 15:50.

=================== ============= ============= =============
Figure              This run      Run of 14:37  Run of 15:50
=================== ============= ============= =============
Core (um)           330.0 x 220.3 344.8 x 229.8 344.8 x 229.8
Synthesized cells   87,901        91,100        93,093
Placed cells        97,283        99,375        101,941
Utilization         63.4%         58.5%         58.9%
WNS (ps)            -180.2        0.0 (+9.6)    -1.65
TNS (ps)            -340,786      0             -1.65
Worst hold (ps)     -2.0          -1.4          -3.5
SLVT share          15.1%         17.8%         17.5%
=================== ============= ============= =============

Placed cells count standard cells without taps and macros. Hold is with
ideal clocks and before any hold repair.

Unchecked: we have no record of the early sign-off run or of equivalence
on this placement, and no clock tree or routing was built. The timing rests on the
macros' typical-only views with a 10% derate, so it is an estimate.
