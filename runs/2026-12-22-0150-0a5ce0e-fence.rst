Fence write registers and the withdrawn side read
=================================================

Runs of 2026-12-21 23:19 to 2026-12-22 01:50 on the fixed outline, each a
whole flow from synthesis to the final views in a work tree of its own. The
RTL of the landed runs is that of commit 0a5ce0e.

Failing paths
-------------

The whole sign-off run of 19:29 read -40.9 ps of setup at SS on 324
endpoints, every one from the signal queue's or the connection table's
read data through the walker's or the ack stage's logic to the table
register files' write data, mask and enable pins:

.. code-block:: text

   -38.18  u_fence.g_queue[2].u_queue.u_macro/rd_out[7] -> u_fence.g_table[0].u_table.u_macro/wdata_in[15]

Both ends are SRAMs, so the macros' 40 ps clock advance does not help, and
the spread of the fence SRAMs' clocks (about 25 ps) is paid in full. Three
rounds on the SRAM clocks and repair had left it.

Fix
---

Every table write is now decided in one cycle and held for one cycle in a
write register of its bank, which writes the register file in the next
cycle. The ack stage forwards the held write before the writes of its read
cycle. The walker's stop now ends at a flop, and the register file's write
pins are driven from flops. A second change keeps the walker off the
table's and the free map's single ports in a close's read and update
cycles, after the review run found a slot lost when a close freed its slot
in the cycle of a walker release (DR-42). A third takes the write buffer's
row and address from its oldest entry per bank, so that only the write
enable waits for the walker's read; run fenceB below missed by 26.7 ps on
table read data reaching the queue's write data pins through that choice.

A side read of rechecks on the table banks that the acks leave free was
built as well, to bring acks and releases from 0.971 to 1.0 per cycle. It
met 1.000, 1.000 and 1.000 in the workload, but its third tail-store read
port and second walk list port added about 7,200 cells to the fence, and
the crowded fence missed by 65 ps at placement and 111 ps after the tree.
Holding the side stage's walk one cycle in a register did not change that.
It was withdrawn, and the rates stay at 0.971 and 0.970.

Runs
----

Placement is with ideal clocks. The other stages give the worst setup
slack at SS on their own wires, the final one on extracted wires.

======================================= ======== ========== ========== ========== ========== =======
Run                                     Cells    Placement  Tree       Global     Final      SLVT
======================================= ======== ========== ========== ========== ========== =======
Frozen RTL, flow of 7a1ce32             89,710   -37.5      -42.5      -38.7      -19.3
Write registers, flow of 7a1ce32        90,950   -3.5       -2.8       +0.2       +2.5       24.9%
Side read, flow of 7a1ce32              97,659   -113.7     -137.5     stopped
Side read with post, new flow           97,464   -65.0      -111.0     -123.8     stopped
Landed RTL without the buffer change,   90,223   -20.0      -23.7      -28.8      -26.7
new flow
Landed RTL, new flow (fence6)           90,219   -0.5       +3.2       +8.4       +4.0       8.3%
Landed RTL, flow of 7a1ce32 (fence7)    90,219   -0.5       +7.3       +20.0      +23.1      24.5%
Landed RTL, 15 ps margins (fence8)      90,219   -0.5       +5.4       +12.0      +5.2
======================================= ======== ========== ========== ========== ========== =======

The new flow is the hold and SLVT work recorded in
``2026-12-22-0200-hold-slvt.rst``. With it the landed RTL met setup by
4.0 ps at the final stage, with 8.3% SLVT and 34.0 ps of core_clk skew at
SS (21.0 ps at FF). With the flow of 7a1ce32 it met by 23.1 ps, but with
24.5% SLVT, 0.5 points under the limit. Routing held no violation in
either. Run fence8 (ended 02:20) kept the new flow and raised the repair
margin and the SLVT recovery floor from 5 and 10 ps to 15 ps, which gave
+12.0 ps at global route but only +5.2 ps on the final extraction; that
flow is the one committed, and the whole run of 02:08 repeated it.

Open
----

- Acks and releases stay at 0.971 and 0.970 per cycle (goal 1.0).
- The placed timing reads -0.5 ps on the ack stage's path from table read
  data to a walk list entry, met after the tree.
- The pipeline model was not yet updated to the landed RTL when these runs
  were made.
