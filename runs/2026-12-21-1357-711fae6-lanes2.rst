Two lanes against four
======================

Run of 2026-12-21 13:57, RTL of commit 711fae6 with the fence RTL as it
stood at 13:55, not yet committed. We synthesized and placed the design
with ``LANES`` = 2 on the same outline and settings as the four-lane run
of 13:52, to see what the sizing parameter buys. With two lanes each lane
holds twice the words and buckets in two slices, so the macros and the
floorplan stay the same.

.. code-block:: text

   wns max -128.08
   tns max -128588.01
   worst slack min -1.81
     -128.08  g_lane[0].u_lane.g_bucket_bank[0].g_part[0].u_bucket.u_macro/rd_out[2] -> g_lane[0].u_lane.g_bucket_bank[0].g_part[1].u_bucket.u_macro/ce_in
     -116.61  u_fence.g_queue[2].u_queue.u_macro/rd_out[2] -> u_fence.u_walk_list.g_entry[0].entry_psn[15]$_DFFE_PP_/D
     -114.50  u_fence.g_table[0].u_table.u_macro/rdata_out[2] -> u_fence.u_walk_list.g_entry[4].entry_tail[7]$_DFFE_PP_/D

============================ ============ ============
Figure                       4 lanes      2 lanes
============================ ============ ============
Synthesized cells            87,901       64,167
Synthesized cell area (um2)  14,032       10,130
Placed cells                 97,283       71,036
Utilization                  63.4%        57.3%
WNS (ps)                     -180.2       -128.1
TNS (ps)                     -340,786     -128,588
Worst hold (ps)              -2.0         -1.8
SLVT share                   15.1%        26.4%
============================ ============ ============

Two lanes take 26% fewer cells and gain 52 ps, but the worst path is still
a lane's bucket read-modify-write, and the fence's queue and table reads
follow close behind it. The lane count therefore does not close timing by
itself.

It also cannot carry the load. A lane starts a bucket read-modify-write
every other cycle, so two lanes take one operation per cycle between them,
and the block must take one released signal and one wait request per
cycle. We keep four lanes, which take exactly that rate, and work on the
paths instead.

Unchecked: we have no record of the floorplan check, the early sign-off
run or equivalence on this placement. Its SLVT share of 26.4% would have
failed the 25% limit. The fence RTL had changed between the two runs (the
fence unit had three more lines), so the comparison of the fence's paths
is not exact. The timing rests on the macros' typical-only views and is
an estimate.
