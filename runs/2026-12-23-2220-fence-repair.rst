Fence and register port repairs
===============================

Four faults of the RTL were seen in simulation of the base and both
revisions. Two held acknowledged signals back for as long as another
connection kept sending, one took acks during initialisation, and one
answered the first request after a register port reset with an abandoned
close's read data. Each now has a run of the top-level testbench that
fails on the RTL of commit 79634b0 and passes on the mended RTL.

============================ ===================================== ==========================================
Run                          On 79634b0                            On the mended RTL
============================ ===================================== ==========================================
``walker_share``             connection 70's signals 1,915 cycles  10 to 12 cycles after the ack, in every load
                             after its ack                         and both numberings (limit 64 + 2 k)
``busy_recheck``             last of three 2,921 cycles after      within the 96 cycles of 32 n
                             the ack
``init_acks``                a ninth credit, and the descriptor    no credit and no PSN change; the first ack
                             written through with no ack           after the readies rise loads the PSN
``close_register_reset``     the read answered with 0x00000000,    0x53570100, and the clearing write takes
                             the clearing write lost               effect
============================ ===================================== ==========================================

Causes and fixes
----------------

- Walker share. An ack of the walker's connection with a later PSN
  claimed the walker and turned each stop into a restart, and a walk
  started from the walk list only when the walker was neither busy nor
  claimed. While such a claim meets a waiting walk, the walker now
  yields: it releases the entry it has read if passed, posts the rest of
  its walk with the ack's PSN behind the waiting walks, and starts the
  head walk in the same cycle.
- Busy recheck (DR-43). The recheck map picked the lowest connection, a
  busy connection's enqueues set its bit again each time, and the wait
  count restarted whenever that pick was held. The pick now rotates by
  groups of 32, moves on when its connection is held, and the count runs
  on and holds at 31 until a claim is used.
- Acks in initialisation. The port register loaded ``ack_valid`` whatever
  ``core_ready``. The pins still go straight into flops, and the push into
  the ack buffer is gated by ``core_ready`` delayed by two registers, in
  step with the readies, which follow it by one. A first form with one
  register took an ack sampled at the edge before the readies rose.
- Register port reset. The core side could not tell an abandoned close's
  request from the next one. A waiting close whose request level falls
  is now marked, acknowledges nothing when it completes, and the new
  request then runs itself.

Rates and timing of the fence
-----------------------------

The rotating pick served rechecks that the old pick left waiting, and each
took a table read cycle. Variants of the workload run, each on the
mended fence with one part changed:

============================================= =========== ============ ===========
Fence                                         Acks/cycle  Signals      Descriptors
============================================= =========== ============ ===========
Release 1.1                                   0.971       0.970        0.998
Walker yield only                             0.971       0.970        1.000
Rotating pick only, old wait count            0.958       0.957        0.938
Yield, rotating pick, running wait count      0.956       0.955        0.933
All of these with recheck absorption          0.970       0.970        0.999
============================================= =========== ============ ===========

An ack that moves a connection's PSN on walks the whole list, or finds its
head not passed, so its connection's recheck is cleared a cycle later,
unless it is set again in that cycle. An ack that updates a waiting walk
clears nothing, because that walk may be a write-back posted before the
list came into use: a first form without that rule lost a recheck in
eight of the twelve runs. The pipeline model checks absorption with an
invariant that a passed signal in a quiet fence has its recheck posted,
which fails on copies without either rule.

Placed setup at the slow corner with ideal clocks, trial builds:

========================================================= ============
Change                                                    Placed WNS
========================================================= ============
Rotating pick over all 512 connections                    -125.7 ps
Rotation by groups, take and pass ahead of the encoders   -183.1 ps
Both next picks from registers, take and pass select      -13.5 ps
Write buffer looks up all four read address candidates    -4.2 ps
Port gate one register later (the build of the run)       +9.9 ps
========================================================= ============

Synthesis relaxes the whole clock when one path misses far, so the pick's
loop slowed the walker's paths as well, which recovered once the pick was
mended.

Spill flag revision
-------------------

On the mended base the revision's patch folded the flags into the read
multiplexer's tree, and the read from ``access_address`` to
``read_hold[1]`` ran through base gates that the stage may not change.
Repair on placement estimates left -249 ps, and the routed repair -27.1 ps,
which it counted as out of reach. The revision's RTL now selects the flags
at the hold register's input, where the multiplexer reads zero for their
address. The patch then added 135 cells, and the stage met its timing
(212 cells added in all, none moved). The ack port's second register then
moved the base's layout, and on that base the same patch (120 cells) left
-38.4 ps on lane 0's idle state to ``read_hold[3]``, again through base
gates. A form that keeps the other registers' hold input as a net, so
that the patch reuses the base's, added 109 cells and left -22.9 ps on
fence paths from ``init_done``, whose nets the patch had taken for its
decode. The revision is therefore not laid out on this base.

================================ ============ =========== ============
ECO 2 on the base of             Patch added  Stage cells Final setup
================================ ============ =========== ============
f93b134, read mux case item      122          160         -27.1 ps
f93b134, select at hold register 135          212         met
5236805, select at hold register 120          not kept    -38.4 ps
5236805, kept hold input         109          165         -22.9 ps
================================ ============ =========== ============

Not checked here
----------------

- The yield after a release and the yield in the hold state are not
  reached by the pipeline model at its four slots (a five-slot copy
  reaches both and passes, in 330 s, over the model's time-out).
- The rates come from the workload run alone.
