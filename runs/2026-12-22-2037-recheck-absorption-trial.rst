Recheck absorption trial
========================

Acks and released signals run at 0.971 and 0.970 per cycle in the
workload's steady window (whole run of 2026-12-22 15:12), against 1.0.
Every enqueue and every walk that stops on a released entry of the walk's
own PSN posts a recheck. Under one ack per cycle a recheck waits, and after
32 cycles it claims a table read cycle from the acks. In the workload
every such recheck finds nothing to release, because each descriptor is
acked 48 cycles after it is taken, and that ack's walk covers the recheck.

The two side reads tried earlier served rechecks on the table banks that
the acks leave free. Both met 1.0 but missed setup by more than 100 ps
(fence write registers record). This trial removes the rechecks that an
ack has already covered, so that no second read path is needed.

Change
------

The trial was made on a copy of the RTL of commit 3e05c9e and not taken
into the design. It touched the recheck map and the fence's aging.

- An ack that changes its record and posts or starts a walk clears the
  recheck bit of its connection one cycle after the ack stage. A recheck
  posted in the ack's read cycle, its stage cycle or the clear's cycle
  stays set.
- The registered pick stays on its connection until that recheck is
  taken or cleared, and moves on in rotation when the walk list or the
  ack stage holds its connection (the case of DR-43).
- A recheck's wait counts from the cycle it became the pick. First
  enqueues keep their own 32-cycle count.

Results
-------

The testbench of commit 3e05c9e, built by the simulator at 0.8 ns, on
2026-12-22 between 20:20 and 20:37. The workload's ack delay was made a
plusarg on the copy to run it at 200 cycles as well. Rates are the
workload's steady window.

====================== ========== ============ ============ ==========================
Claim after            Ack delay  Acks         Signals      Other bench runs
====================== ========== ============ ============ ==========================
32 cycles (design)     48         0.971        0.970        pass (whole run)
32 cycles, absorbed    48         0.978        0.978        11 of 11 pass
32 cycles, absorbed    200        0.973        0.973        not run
64 cycles, absorbed    48         1.000        0.999        10 of 11, starvation fails
64 cycles, absorbed    200        0.988        0.988        not run
====================== ========== ============ ============ ==========================

.. code-block:: text

   claim after 64: bench: workload steady: 1.000 acks, 0.999 signals, 1.000 waits, 1.000 descriptors
   claim after 64: BENCH ERROR cycle 1411, after "ack stream on bank 0, first descriptor":
                   descriptor on connection 204, passed on arrival, not released ...

With the 32-cycle claim, absorption removes about a quarter of the claims
and every run passes. Picks that are taken while young still reach 32
starved cycles before their ack arrives, so one cycle in about 45 is still
claimed. With a 64-cycle claim no claim is left at an ack delay of 48, but
one release cycle in about a thousand is still lost, and at an ack delay
of 200 cycles the rate falls back to 0.988. The starvation run then fails,
because a descriptor that is passed on arrival is no longer released
within 100 cycles of its intake under a full ack stream.

The copy with the 32-cycle claim was also synthesized and placed with 4
threads (20:38 to 20:41), with the flow of commit 3e05c9e. It has 92,593
cells against the design's 90,219 and misses setup at placement by
152.9 ps, against -0.5 ps for the design. The rotating pick puts a second
priority encoder and a compare with the old pick into the pick's loop,
and the fence's table and queue read paths lose 90 to 100 ps beside it.

.. code-block:: text

   wns max -152.89
   -152.89  g_lane[0].u_lane.init_done$_DFFE_PP_/QN -> u_fence.u_recheck.pick_connection[0]$_DFFE_PP_/D
   -101.82  u_fence.g_table[3].u_table.u_macro/rdata_out[26] -> u_fence.u_write_buffer.hit_entry[0]$_DFF_P_/D
    -91.22  u_fence.g_queue[2].u_queue.u_macro/rd_out[5] -> u_fence.walker_slot[0]$_DFFE_PP_/D

Absorption only reaches one ack per cycle when acks come back within the
claim interval. Any bound on a recheck's wait leaves one ack cycle in that
interval under a longer round trip, so the goal needs rechecks served off
the acks' read port. The trial was not taken into the design. It is the
third attempt on the rates after the two side reads, and the rates stay
listed.
