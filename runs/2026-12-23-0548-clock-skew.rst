Clock skew on the table column
==============================

A trial of 2026-12-23 from 05:28 to 05:51 on the layout of commit 0edb1c9
(table column), through the tree, global route, detailed route and final
views with 4 threads. The placement ran again and gave the same worst
path (+5.40 ps). The trial's change was not taken into the flow.

Cause
-----

The layout check of the committed floorplan read 47.5 ps of core_clk skew
at SS. The late end of the spread is a tail of about 900 registers between
326 and 340 ps, against a bulk from 296 to 324 ps. Nearly all of them sit
behind clock gates that placement left far from their registers. The
latest register's clock path, on the final wires at SS:

.. code-block:: text

   clkbuf_leaf_74_core_clk                         (134.9,  78.0)  221.4 ps
   g_lane[0].u_lane.u_wake_queue.g_slot[2].u_gate  (133.5,  77.8)  241.0 ps
   clkbuf_1_0__f (gated net, BUFx12f)              (134.1, 108.3)  266.6 ps
   clkbuf_leaf_4 (gated net, BUFx4)                (137.1, 170.9)  299.9 ps
   ...g_slot[2].value[44]$_DFF_P_/CLK              (136.2, 173.3)  339.4 ps

The gate's own subtree took 98 ps over 95 um, in two buffer levels, and
the tree builder did not clock the gate early enough to make up for it.
Of the 740 clock gates, 45 stood more than 40 um from the centre of
their registers. The farthest were lane 0's wake output gate
(101 um, 93 registers) and the release queue's gate (91 um, 304
registers, which lie at y 171 to 195 um while the gate stood at y 96 um).
The early end (the arbiter's word skid and lane 3's wait queue pointers in
the crossbar, about 21 ps below the mean) is not behind a far gate.

Trial
-----

Before the tree, every clock gate more than a leaf's diameter (40 um) from
the centre of its registers was moved to that centre and legalized. The registers behind the moved gates came back to the
mean, but other groups moved later and the early end stayed where it was.
Arrivals at SS against the mean register arrival, final views:

============================================ ================ ================
Registers                                    Committed (ps)   Trial (ps)
============================================ ================ ================
Release queue entries (304)                  +13.0 to +21.7   +0.8 to +6.9
Lane 0 wake queue slot 2 (141)               +15.0 to +25.8   -2.8 to +9.9
Lane 3 wake queue output (64)                +3.7 to +11.6    +11.1 to +21.2
Walk list (546)                              -1.3 to +10.0    +5.0 to +17.8
Crossbar lane 3 wait queue (763)             -21.1 to +7.1    -19.6 to +8.5
============================================ ================ ================

At the tree stage, on estimated wires, skew at SS fell from 46.0 to
32.0 ps, but at FF it rose from 27.3 to 28.4 ps. The routed figures:

=============================== ================== ==================
Figure                          Committed          Trial
=============================== ================== ==================
core_clk skew, SS / FF (ps)     47.5 / 24.4        40.8 / 25.1
Setup, placed (ps)              +5.40              +5.40
Setup, tree (ps)                +7.92              +9.48
Setup, global route (ps)        +12.08             +14.46
Setup, final views (ps)         +4.91              +4.75
Hold, final views (ps)          +7.23              +6.76
SLVT share                      7.9%               8.1%
Router violations               0                  0
=============================== ================== ==================

.. code-block:: text

   final:  4.75  u_fence.g_queue[2].u_queue.u_macro/rd_out[11] -> u_fence.g_queue[0].u_queue.u_macro/addr_in[6]
   hold:   6.76  u_fence.write_held_value[2][33]$_DFF_P_ -> u_fence.write_held_value[2][34]$_DFF_P_/SI (FF)

The worst hold path is a scan link whose two clocks arrive 181.6 and
209.6 ps after the source at FF. The trial's skew is still 8.8 ps above
release 1.0's at SS and 6.0 ps above at FF, and its final setup and hold
fall below the committed layout's, so the change was not kept.

Not checked
-----------

- The gate move was tried only with the 40 um threshold. A move limited to
  the two gates beyond 80 um was not run.
- The early end of the spread was not traced past its clock path, which
  runs through two leaf-sized BUFx12f buffers in series in the arbiter.
- The sign-off command was not run on the trial, and the global route's
  overflow was not read. The layout check and the route check passed on
  it.
