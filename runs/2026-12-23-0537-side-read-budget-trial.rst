Side read to a budget
=====================

Acks and released signals run at 0.971 and 0.970 per cycle in the
workload (goal 1.0), because a recheck that has waited 32 cycles claims a
table read cycle from the acks. The recheck absorption trial showed that
any bound on that wait costs ack cycles under a long round trip, so
rechecks must be read off the acks' port. The two side reads of
2026-12-22 did that and met 1.000, but added about 7,200 cells, most of
them a third tail-store read port and a second walk list push port, and
missed setup by 111 to 138 ps. This fourth attempt designed the side read
to a budget first and was judged at synthesis and placement. It was not
taken into the design.

Change
------

The plan was written before the RTL, with a budget of under 2,000 cells
(aim 1,500), three pipeline stages and a list of the existing paths that
it touches, and given to a review that saw only the requirements and the
changed plan. The side read had no tail-store port and no walk list port.

- Enqueue rechecks waited in six slots with the descriptor's PSN, and walk
  rechecks in a 16-entry queue with the stop's head slot. Two readers took
  them on table banks that the table read stage could not take in that
  cycle, captured the ack seen bit, acknowledged PSN and distance in flops
  of their own, and decided a cycle later.
- A recheck was dropped when the record showed no ack seen, the PSN not
  passed or a known distance, and was otherwise set in the recheck map,
  which the table read stage serves as before. Only that stage posts
  walks, so a side-read recheck of C cannot post a walk beside an ack of
  C that starts the walker. The pipeline model reached that case (5,011
  states) with no second walk.
- Walk rechecks were read 64 cycles after their stop (80 in the last
  form), so that the next ack of the connection settles them first.
- The map's claim was held until taken, with the wait counted while its
  own connection holds the pick back (DR-43).

The review found twelve faults (DR-46 to DR-57 in the review table), six
of them high. The pipeline model found the first of them on its own as a
deadlock. The plan was revised for all but DR-51 (rechecks outrun the
queue at a 200-cycle round trip), which the budget could not cover.

Results
-------

Synthesis and placement with 4 threads on the outline of release 1.0,
with the floorplan of commit 243d353, on 2026-12-23 between 05:29 and
05:37. The testbench is the locked one of release 1.0, built by the
simulator at 0.8 ns.

============================== ========== ========== ============ =========== ===========
Form                           Cells      Registers  Placed WNS   Acks        Signals
============================== ========== ========== ============ =========== ===========
Release 1.0 fence              90,219     25,020     -0.5         0.971       0.970
One enqueue reader             not run    not run    not run      0.922       0.922
Two readers (run A)            92,408     25,829     -88.63       0.981       0.980
Stop head from the write       92,777     25,819     -59.43       0.981       0.980
register (run B)
============================== ========== ========== ============ =========== ===========

All twelve runs passed with both forms of two readers. The starvation run
released descriptors passed on arrival 46 to 87 cycles after their intake
(limit 100). Both models passed on the first two-reader form (message
model 11.0 million states in 168 s, pipeline model 6.8 million in 132 s),
with the pipeline model's drain liveness property left out, because its
search did not end within the five minutes that the models are given.

.. code-block:: text

   run A  -88.63  u_fence.g_queue[0] rd_out[9] -> u_fence.u_write_buffer.hit_entry[3]
          -79.18  u_fence.g_table[0] rdata_out[5] -> u_fence.u_walk_list.count[3]
   run B  -59.43  u_fence.g_queue[2] rd_out[10] -> u_fence.u_free_map.free_count[7]
          -58.10  u_fence.u_recheck.pick_connection[2] -> u_fence.u_recheck.pick_connection[0]
          -51.78  u_fence.g_table[0] rdata_out[4] -> u_fence.u_walk_list.g_entry[3].entry_tail[9]

The side read put no gate on the walker's loop or on the ack stage's path
to the walk list. In run A its stop register loaded the walker's read
data, and run B took the head from the bank's write register instead,
which gained 29 ps. The rest of the loss is spread over the fence: the
captures load the table's read data twice per bit, and about 800 more
flops crowd it, so that even the pick loop, whose logic did not change,
read -58 ps.

Why the rates stayed short
--------------------------

An instrumented copy of the first two-reader form counted what still set
the recheck map in the workload's steady window: 156 sets from the second
reader's decisions, 64 enqueue slots and 21 walk queue heads that waited
out their bank, and 38 from a full walk queue, which gave 127 claims. The
map was not empty in about half of the window. Each claim delays acks,
which lengthens the round trip, so more walk rechecks outlive their
deferral and reach the map. Raising the deferral to 80 cycles and letting
passed-over slots wait 16 cycles did not move the rates.

Open
----

- Acks and released signals stay at 0.971 and 0.970 per cycle with the
  release 1.0 fence, which the design keeps. The rate rows of the pending
  list name this attempt as the fourth.
- The DR-43 run of the fence recheck bench failed on both two-reader forms
  in the four rounds whose busy connection has the lower number, as on the
  release 1.0 fence, so the claim rule did not fix DR-43.
- Not run: the tree, routing or any sign-off check of either form, a
  round trip of 200 cycles, and the models after the last changes to the
  readers' capacity rules.
