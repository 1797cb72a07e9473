Specification
=============

The signal and wait engine is the put-with-signal and remote-wait engine of
an 800G HPC NIC, one instance per NIC. A put carries a signal descriptor, and
the signal may take effect only once the transport has acknowledged the
put's last payload packet. The fence unit holds each descriptor in a queue
per connection until an ack passes its PSN, then releases it. The lane
crossbar steers released signals and remote wait requests to four match
lanes by a hash of the signal index. Each lane keeps 512 signal words and
256 buckets of four sleeping waiters, applies signals to their words and
wakes the waiters whose conditions are met. Wake-ups and word write-throughs
leave on the east edge, and a register block on a separate clock gives
control, status and counters.

We build the block as one flat level, ``signal_wait_engine``, in ASAP7 at
1.25 GHz with 28 SRAM macros and about 80,000 placed cells. It is well inside
what one level of sign-off holds, and both planned ECOs cross the fence,
crossbar, lanes and register block. Lane partitions would need new partition
pins for the ECOs, and pins are frozen after netlist freeze.

What is seen at the ports and registers is specified in *Interface*. The
floorplan, pin placement and power grid are in *Floorplan*, and chip-level
needs are in *Integration notes*.

Clocks, resets and modes
------------------------

``core_clk`` runs all units except the cfg side of the register port, which
runs on ``cfg_clk``. The two clocks are asynchronous.

=====  ==================  ===========  ===================================
Mode   ``core_clk``        ``cfg_clk``  Settings
=====  ==================  ===========  ===================================
func   800 ps (1.25 GHz)   10 ns        ``scan_en`` = 0, ``test_mode`` = 0
shift  10 ns               10 ns        ``scan_en`` = 1, ``test_mode`` = 1
=====  ==================  ===========  ===================================

The register handshake is the only crossing besides the resets. The request
level and the acknowledge level each pass a two-flop synchronizer, and the
address, write flag and write data are captured on the cfg side and held
stable while the request is high. Those held fields and the core side's read
data cross unsynchronized under a maximum delay of one core_clk period
(0.8 ns), which the synchronizers' two cycles cover.

Each reset passes a two-flop synchronizer in its domain and is then used
synchronously, because ASAP7 has no scan flop with an asynchronous reset. In
test mode the synchronized reset is replaced by the port. The tester holds
both resets inactive while it shifts, so the shift mode times the resets as
constants.

The clock tree must reach the core_clk registers at most 450 ps after the
clock pin at the slow corner, with at most 60 ps of skew between registers
at each corner. Clock gates stand one or more levels above their registers
and are left out of the skew. The SRAM clock pins arrive about 40 ps ahead
of the registers' mean arrival at the slow corner (see SRAM timing below).

After a core reset the fence clears the connection table, tail store and
free-slot map, and the lanes clear the bucket valid bits and the signal
words. The largest memories have 256 rows, so initialisation takes 256
cycles. Until it ends no credit is returned, both north readies are low, both
east valids are low and the core side starts no register access. The core
side of the register handshake (acknowledge level and read-data hold) is not
cleared by a core reset, so that a read in flight completes with the value
it read. The effects of each reset alone are listed in *Interface*, section
Resets.

Units
-----

================  ===================  ========================================================  ==============
Unit              Module               Contents                                                  Cells
================  ===================  ========================================================  ==============
Fence unit        ``fence_unit``       Ack buffer, connection table, tail store, signal queue,   14,000 + store
                                       free-slot map, walker, intake
Lane crossbar     ``lane_crossbar``    Lane hash, signal and wait queues per lane                8,000
Match lane (x4)   ``match_lane``       Word and bucket read-modify-write, four compares,         11,000 each
                                       overflow store, wake and write-through queues
Arbiters          ``wake_arbiter``     Round-robin onto the east ports, skid buffers             4,000
Register block    ``register_block``   cfg_clk port, handshake, close command, status, counters  5,000
================  ===================  ========================================================  ==============

These estimates sum to about 75,000 cells before scan and repair. The tail
store adds about 5,600 flops and two 11-bit 512:1 read multiplexers, up to
17,000 cells, which brings the total to about 92,000. One level of sign-off
holds about 110,000 synthesized cells on our machine. Memories, clock gates and
synchronizers sit behind the wrappers ``sram_sp_256x64``,
``sram_sp_256x128``, ``sram_tp_128x64``, ``clock_gate`` and
``synchronizer``, one module per file.

Fence unit
~~~~~~~~~~

The fence keeps three structures per connection.

- The ack record lies in the connection table, four two-port 128x64
  register files with bank ``connection[1:0]`` and row ``connection[8:2]``.
  It holds the ack seen bit, the acknowledged PSN (24 bits), the head slot
  (10 bits) and the head distance. Writes use the register file's bit mask,
  so the ack path and the walker write separate fields.
- The tail record (tail slot, 10 bits, and list in use, 1 bit) lies in a
  store of flops, 512 x 11 bits, with one write port and two read ports (the
  intake and the walker). Rows are clock gated in groups to save power.
- The list itself runs through the signal queue, four 256x128 single-port
  macros that together give 1,024 slots. A slot holds the PSN, index, op,
  operand and next slot, 110 bits.

**Ack path.** The ack buffer has 8 slots, one per credit. Acks own the
connection table's read port, so an ack reads its record in the cycle after
it is sampled and its slot is freed then. The next cycle updates the
acknowledged PSN in serial arithmetic and decides from the head distance
whether the head can be passed. The head distance is the head entry's PSN
less the acknowledged PSN, saturating, or unknown. An ack that cannot pass
the head needs no queue read. An ack that passes the head, or whose
connection has an unknown or saturated distance, posts a walk. Waiting walks
sit in a walk list, not in the ack buffer, so acks keep flowing.

**Ack seen.** The ack seen bit is cleared by initialisation and by a close.
The first ack after that loads the acknowledged PSN without comparison, and
no descriptor counts as passed before it. A core reset alone therefore can
never release a signal early, whatever PSNs were in use before it.

**Intake and enqueue.** Descriptors do not read the connection table. Each
list ends in an empty reserved slot. An enqueue writes the descriptor, with
the index of a newly allocated slot as its next pointer, into the reserved
slot, and the new slot becomes the reserved tail. Each enqueue is one
whole-row write, because the queue macros have no write mask. Only the first
enqueue of a connection after reset or close writes its ack record (the
head), through the table's write port in a cycle that no walker write uses.
An ack write to the same bank in that cycle goes to the walk list instead,
and the intake waits only for the walker and the head of the walk list. A list that empties keeps its
reserved slot, and only the close command frees it. The capacity rule in
*Interface* follows from this. Free slots are tracked in a 1,024-bit map with
a small prefetch of free indices, giving one allocation and one release per
cycle.

**Walker.** The walker reads one queue entry per cycle, from the one bank
that the pointer names. The entry's next pointer goes from the read data
straight to the next read address.

- Before each head read it compares head with tail through its port on
  the tail store, and it issues no read when they are equal. A stale row in a
  reserved slot is therefore never taken for a pending descriptor.
- It continues past a released entry only when the walk's PSN lies after
  that entry's PSN. Otherwise it stops without a read and leaves the
  distance unknown. A walk that reaches the tail also stops without a read.
  A release costs one read. The next walk's head read is issued in the
  stop cycle, so walks that each release one signal follow one per cycle.
- The ack record also holds the slot after the head and a bit that says
  it is known. Initialisation, a close and a first enqueue clear the bit.
  A walk's stop on a row that it has read, or on a prefetched row, sets
  it, with that row's next pointer. A yield sets it when the walker holds
  the row after the yield's head. Stops without a read, at the tail or
  past a released entry, leave it clear. The record is 54 of the table's
  64 bits.
- While a walk waits in the walk list, the row in that slot is
  prefetched. Three reads a cycle serve the walk list, each in a bank
  that no other read of the cycle takes:

  - the oldest waiting walk, counted from the walk after the head, with
    the head walk last, since a row read in the cycle it starts comes too
    late for it;
  - the newest other waiting walk, in a bank without a buffered write;
  - the walk that the ack stage posts from the connection's record, read
    at the record's slot in the cycle it is posted.

  A read never takes the bank of the head walk's head, which the head
  walk's start is likely to read. The slot must not be the walk's tail,
  which enqueues keep current, nor have a row in the write buffer or
  pushed in that cycle. The reads go ahead of the write buffer's drain
  into their banks. While the buffer is full, no read takes a bank that a
  buffered row waits for, so the drain is never held up. The read from the
  ack stage has no time to probe the write buffer, so its row is dropped
  when it returns if the slot then has a row in the buffer. That row
  cannot drain in between, because either the read holds its bank or the
  buffer is full and the read was not made. If the walker's own read
  takes a bank after all, the row is dropped and asked for again. A row
  that comes back in the cycle its walk starts goes to the walker
  straight from the read data. A prefetched slot holds a pending
  descriptor that only this walk can release, so its row cannot change
  before the walk uses it.
- An ack that updates a waiting walk in place may pass the walk's
  prefetched row. The row after it is then prefetched as well, by the
  same reads. The ack asks for it in its own update cycle, from its own
  PSN, and later the walk's PSN keeps asking. A walk that starts with its
  prefetched row passed but without the row after it reads that row in
  its start cycle, in a bank other than its head's. Both reads follow the
  rules above, so the row after the prefetched one is never the walk's
  tail. Each walk list entry
  keeps the PSN and next pointer of both rows (68 bits) and three flags.
- In the first data cycle of a walk that has the row, the walker tests it
  with its own PSN, which includes ack updates made while the walk waited
  and an ack forwarded at the start. If the head is released and the
  prefetched row is not passed, the walk stops on that row without reading
  it and records its distance and the slot after it, so the next walk of
  the connection can be prefetched in turn. If the prefetched row is
  passed, the walk reads it, and in the second data cycle tests the row
  after it in the same way. A walk that releases one signal and ends on a
  pending descriptor therefore takes one cycle, and one that releases two
  signals takes two. The tests use registers only, so they add no logic
  after the queue's read data. A claim turns the stop off, and the walk
  reads on with its later PSN. The recheck rule below is unchanged. A
  walk without the row, such as one started straight from the ack stage
  by an idle walker, reads the second entry in the next cycle.
- When a walk stops on an entry whose PSN equals the walk's PSN and the list
  is not empty, the connection is posted on a recheck list, a 512-bit map.
  A recheck normally takes a cycle with no ack waiting and no walk posted.
  It reads the ack record, then walks with the acknowledged PSN.
- Every enqueue also posts a recheck, because the intake does not know
  the acknowledged PSN. A descriptor that is passed on arrival
  is released by that recheck.
- The map's pick rotates. It moves on when it is taken, and also when its
  connection is in the ack stage or the walk list, where it keeps its bit.
  The next pick is the lowest posted connection in the first group of 32
  at or above the current pick's group, wrapping round. Both candidates for
  the next pick are found from registers, and the take or pass of the cycle
  only selects one, which keeps the pick loop short.
- An ack that moves the PSN of a connection in use, and that claims the
  walker or finds no walk of that connection waiting, clears the
  connection's recheck one cycle later, because its walk covers the whole
  list or its head is not passed. A recheck posted in that later cycle is
  kept. An ack that updates a waiting walk clears nothing, because that
  walk may be a write-back posted before the list came into use.

Enqueue rows go through a five-entry write buffer. Each bank writes its
oldest buffered row in any cycle in which the walker leaves that bank free,
and an idle walker's head read gives way to a buffered row of its bank. With
two entries a row that met the walker's bank held the next enqueue back, and
the intake lost one cycle in six under full load. The walker takes a
buffered row instead of the memory when its next address equals that slot. Released signals enter a
four-entry release queue toward the crossbar, and the walker issues a read
only when the queue has room for every read in flight.

**Table writes.** Every table write (initialisation, first enqueue, ack,
close, walker stop and a walk list write-back) is decided in one cycle and
held for one cycle in a write register of its bank, which writes the
register file in the next cycle. This keeps the queue's and the table's
read data off the register file's write pins, since the walker's stop
write depends on the entry that was just read. Each bank takes one write a
cycle. The walker's stop or write-back goes first, then a first enqueue,
then an ack. An ack that meets either on its bank goes to the walk list as
a write of its own, and a first enqueue waits.

- An ack writes the table only when it posts no walk. An ack that posts a
  walk, or forwards its PSN to the walker, writes nothing, and its PSN
  travels with the walk, whose stop writes the whole record at once. Each
  ack therefore costs its bank one write.
- A connection has at most one walk at a time, in the walker or in the walk
  list, and an ack of it updates that walk in place. The walk therefore
  holds the newest copy of the record, head included, until it is written.
  A write-back of a list not in use writes the ack fields only, so it never
  overwrites the head that a first enqueue writes.

**Aging.** A recheck or a first enqueue that has waited 32 cycles behind
acks or walks claims one cycle, in which the table read stage takes no ack.
The wait counts while any recheck is posted and the table read is open,
whether or not the pick's own connection is busy, and the count holds at
31 until a claim is used, so a claim that meets a passed pick goes to the
next pick.

- A claimed recheck is taken even with walks posted, but never while the
  walk list or the ack stage holds its own connection. An entry of that
  connection may have been posted before its list came into use, and it
  would absorb the recheck without a walk.
- A claimed first enqueue leaves the ack stage empty for a cycle. Acks that
  give way to a walk list write refill the walk list on every cycle, and
  only a cycle without an ack drains it.
- The claim is a register, and one 5-bit count serves both requesters, so
  claims are at least 32 cycles apart and acks keep 31 cycles of 32.

**Same-row hazards.** These are resolved as follows, and the pipeline model
checks them.

- A table read returns the register file's contents from before the
  writes of the same edge. The ack stage therefore applies, oldest first, the write held in the write register of their bank during
  the read cycle, and then each write decided in the read cycle. A write is
  forwarded in this way to every read issued in the cycle in which it is
  decided and in the next, and every later read finds it in the register
  file.
- An ack for the connection being walked forwards its PSN to the walker and
  posts no walk. If the walker stops in that cycle on a list that is not
  empty, the stop becomes a restart at the stop slot with the ack's PSN, and
  the stop writes nothing.
- While a walk waits in the walk list, such an ack makes the walker yield
  instead. The walker releases the entry it has read if the walk's PSN
  passes it, posts the rest of its walk with the ack's PSN at the tail of
  the walk list, writes nothing, and starts the head walk in the same
  cycle. A connection whose acks keep coming therefore cannot hold the
  walker while other walks wait. The yield is decided from registers.
- An enqueue for that connection forwards its new tail and its buffered row
  to the walker.
- The walker's write at a stop and an ack's write to another row of the same
  bank are ordered with the walker first.

**Close.** A close of connection C starts only after a cycle in which
neither the walker, the walk list, the ack stage nor the table read of
that cycle held C, because a walk of C would write
C's ack record back after the close cleared it. The decision is
registered, so a walk that an ack of C posts in its update cycle is
already in the walk list when the close is decided, and the close waits
for it. From the cycle in which the close is decided, no ack or recheck of
C is taken. Walks of other connections do not delay it. It then
takes the table read port, and it
holds acks for two cycles, its read and its update. It succeeds only if C's
list is empty or not in use. It then clears the ack seen bit, frees the
reserved slot and clears list in use. With descriptors pending it changes
nothing and reports a refusal.

- The intake is held from the close's decision until the cleared list in
  use bit can be read, so no descriptor of C is written into the slot that
  the close frees.
- In the close's read and update cycles the walker issues no read and the
  walk list writes nothing back, so no walker stop, write-back or slot
  release meets the close's table write in its update cycle or its slot
  release in the cycle after.
- An ack taken in the cycle after the update reads the tail store before
  the list in use bit is cleared, so the freed connection is forwarded to
  it.

Lane crossbar
~~~~~~~~~~~~~

The lane is the XOR fold of the 2-bit groups of the 11-bit signal index, and
bits 10 to 2 address the word within the lane. The mapping is one to one.
Each lane has an 8-entry signal queue and an 8-entry wait queue.
``wait_ready`` is registered and falls when any lane's wait queue has fewer
than three free entries. The release queue stalls on the signal queues by the
same rule. The depth and the threshold are derived under Sizes and margins.

``LANES`` takes 4 or 2. With 2 lanes the lane bit is the parity of the index,
bits 10 to 1 address the word, and each lane has 4 word macros and 6 bucket
macros (512 buckets), so the macro count and the capacity stay the same. No
other value has a one-to-one hash and an even share of the macros.

Match lane
~~~~~~~~~~

A lane issues one operation every other cycle and alternates between its
signal and wait queues when both hold work. Word and bucket memories are
single-port, read in one cycle and written in the next.

=====  ====================================================  ==========================================
Cycle  Signal                                                Wait
=====  ====================================================  ==========================================
0      Word read                                             Word read
1      New word (set or add), word write, write-through      Condition check against the word
       registered
2      Bucket read (four waiters, 384 bits from three        Bucket read if unmet, else wake-up queued
       macros), overflow store compared
3      Four compares against the new word, satisfied         Insert into a free way and bucket write,
       waiters cleared, bucket write, wake-ups queued        or spill to the overflow store, or reject
=====  ====================================================  ==========================================

Because the phases are fixed and operations issue in order, a wait always
sees the word of every earlier signal, and every later signal sees the
inserted waiter. The overflow store holds 8 waiters in flops and is compared
on each signal. A wait that finds its bucket and the overflow store full is
answered at once with the rejected status.

A lane issues only when its wake queue and its write-through queue can take
every output of the new operation and of the one in flight. A signal's
bucket wake-ups are queued as one group entry (word, index and up to four
tags), which the lane sends one by one. Overflow waiters that a signal
satisfies are marked in the store and drain into the wake queue as room
allows. No wake-up or write-through is ever dropped, and a stalled east port
stops issue.

**Write-through before wake-up.** The arbiter returns an accepted pulse to a
lane for each of its write-throughs that leaves the east word port. Each
wake-up, immediate ones included, is queued with the number of the lane's
write-throughs that are queued but not yet accepted, counting the one of its
own operation. That number counts down on every accepted pulse and stops at
zero, and the wake-up is presented only at zero. A waiter that is woken and
then reads the word from memory therefore sees the updated word. Because
each entry counts down, no count wraps, however long the word port stalls.
In the uncontended case the write-through leaves at cycle 1 of the lane and
the wake-up at cycle 3 or later, so the rule adds no cycle when
``word_ready`` is high.

Arbiters and register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wake-up arbiter and the write-through arbiter are round-robin over the
lanes, each with a two-entry skid buffer at its east port.

The register block holds the identifier, status, the close command and its
result, the dropped-ack counter, the free-slot count and five counters per
lane. Each unit exports an idle signal, which ``STATUS`` shows. The register
map is in *Interface*, section Registers.

Memories
--------

==================  =====  ======================  ============  =====================  ========  =========
Use                 Count  Kit macro               Size (um)     Wrapper                Per lane  IR figure
==================  =====  ======================  ============  =====================  ========  =========
Signal words        8      ``fakeram_256x64``      16.72 x 42.0  ``sram_sp_256x64``     2         2.5 mW
Wait buckets        12     ``fakeram_256x128``     16.72 x 84.0  ``sram_sp_256x128``    3         4 mW
Signal queue        4      ``fakeram_256x128``     16.72 x 84.0  ``sram_sp_256x128``              4 mW
Connection table    4      ``fakeregfile_128x64``  8.36 x 33.6   ``sram_tp_128x64``               1.5 mW
==================  =====  ======================  ============  =====================  ========  =========

The macros cover 29,213 um\ :sup:`2` and draw about 90 mW by the IR figures
in the table (20 mW of words, 64 mW of buckets and queue, 6 mW of table),
which the IR analysis uses. All their pins lie on one vertical edge on M4. Their Liberty views
are typical-only abstracts (0.7 V, 25 C) with a clock-to-output time of
218 ps and 50 ps of setup and hold on all inputs. Sign-off derates them by
10%, and any figure that rests on them is an estimate. The register file's
shipped simulation model has the wrong ports, so the project keeps a
corrected one.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

We expect about 11,000 um\ :sup:`2` of standard cells after scan and repair.
With the macros' 29,213 um\ :sup:`2`, a starting utilization of 55% gives a
core of (11,000 + 29,213) / 0.55 = 73,100 um\ :sup:`2`, or 330 x 220 um at
1.5:1. The tail store was not in that estimate. At 0.36 um\ :sup:`2` per scan
flop and about 800 um\ :sup:`2` of read multiplexers it adds about
2,900 um\ :sup:`2`, which would raise the core to about 78,400 um\ :sup:`2`
(343 x 229 um). Trial synthesis measures the real figure, and the outline is
fixed from it at RTL freeze.

Queue depths
~~~~~~~~~~~~

The crossbar's ready register is loaded from the free count as it stood
before the edge. Three requests can therefore be written after a count of
three free entries is seen: the one held in the port register and the two
accepted while the ready register still shows the old count. A threshold of
three free entries thus loses nothing, and 8 entries leave five for the
short runs of requests to one lane that an even spread of indices gives.

The release queue has four entries, enough for the two reads the walker can
have in flight, the release register and a recheck release. Each east skid
buffer has two entries, which lets the port register run at one transfer
per cycle behind a registered ready.

Credit count
~~~~~~~~~~~~

Credits must cover the loop from an ack being sampled to the next ack that
reuses its credit. Counting edges from the one that samples the ack:

====  ==============================================================
Edge  Step
====  ==============================================================
0     Ack sampled in the west port register
1     Ack buffer slot taken by the ack stage
2     Ack record read, slot freed
3     ``credit_return`` register set
4     Transport samples the credit
4..8  Transport's credit logic and send path, and the 520 ps wire
8     Block samples the ack sent with that credit
====  ==============================================================

With 8 credits the transport keeps one ack per cycle flowing as long as its
part of the loop is at most 4 cycles. A credit register feeding the send
register takes 2 of them, so the transport has 2 cycles to spare. Fewer
credits would tie the rate to the transport's pipeline, and more buy nothing
at one ack per cycle.

Latency
~~~~~~~

Ack to wake-up, with no contention, counted from the edge that samples the
ack:

======  ====================================================================
Cycle   Step
======  ====================================================================
0       Ack port register
1       Ack record read
2       PSN update, head passed, head compared with tail, queue read issued
3       Entry out, serial compare, release register
4       Crossbar queue
5 to 8  Lane cycles 0 to 3
9       Wake queue and arbiter
10      ``wake_valid`` at the east port
======  ====================================================================

The path takes 10 of the 12 cycles allowed. The two spare cycles are kept
for stages that placed timing may call for, most likely between the lanes
and the east edge. The latency run prints the worst case it sees as
``ack_to_wake_cycles``.

Throughput
~~~~~~~~~~

Acks own the table's read port, so they run at one per cycle whatever the
descriptors do. A release costs one queue read, so the walker releases one
signal per cycle. Each lane issues an operation every other cycle and
alternates between signals and waits, so four lanes take one signal and one
wait per cycle when indices are spread evenly. Descriptor intake runs at one
per cycle unless the queue is full or the release path stalls.

The workload run feeds descriptors, acks and waits together, not from a
backlog, for a steady window of at least 8,000 cycles. It includes acks on
one connection with descriptors on another whose ack record shares the
bank. It prints ``acks_per_cycle``, ``signals_per_cycle`` and
``waits_per_cycle``, and the descriptor intake rate.

Release under contention
~~~~~~~~~~~~~~~~~~~~~~~~

The bound of *Interface* on a passed descriptor's release adds the steps
after its ack leaves the ack buffer to the credit bound, which already
covers the time in the buffer (64 cycles plus two for each signal that the
walks posted before it release).

- The ack stage posts the walk in the next cycle, or forwards the PSN to the
  walker, and a claim that yields posts it in the same cycle (2 cycles).
- At most 8 walks are ahead of it, 7 in the list and one in the walker, all
  posted before it. A walk yields at the first claim while another waits and
  is then posted behind, so a walk ahead releases no more than its signals
  from before. Each start costs at most two cycles beyond its releases (16).
- The released signal reaches the east port within 10 cycles of its read
  (*Latency*, cycles 3 to 10).

That gives 64 + 2 + 16 + 10 = 92 cycles before the releases are counted,
and *Interface* states 96. Each release costs one read, and the lane takes
a signal every other cycle, so two cycles are counted for each signal ahead.

Port budgets
~~~~~~~~~~~~

Budgets are external delays from the mean clock arrival at the port
registers, so the block's share is the period less the budget.

=====  ===========  ===========  ===========================================
Edge   Budget (ps)  Inside (ps)  Use
=====  ===========  ===========  ===========================================
West   520          280          Flop at the pin, no logic
North  320          480          Port register, intake decode
East   360          440          Skid buffer and ready register
South  5,000        5,000        Register port on cfg_clk
=====  ===========  ===========  ===========================================

The west edge is the tight one, because the transport sits across the die
with no room for a repeater flop. Of its 280 ps, setup uncertainty takes 25 ps
and the 5% derate takes about 15 ps of the 307 ps mean clock insertion at
the slow corner, leaving about 240 ps. An LVT flop at the slow corner needs 13 to 20 ps of setup and has a
clock-to-output time of 52 to 67 ps at light loads. The ack inputs therefore
go straight into flops placed at the west pins, and ``credit_return`` comes
straight from a flop there, with one buffer at most on either side.

SRAM timing
~~~~~~~~~~~

The macros' clock pins are taken off the macro tree and hung on the register
tree about 40 ps ahead of the registers. Each macro has its own clock buffer,
tuned on placement and again on global-route wires to 40 ps at the slow
corner. Routing spreads the advance to about 20 to 60 ps at the slow corner,
and the fast corner sees roughly 20 to 35 ps, since the buffers are faster
there. The budgets below take 40 ps. A macro 20 ps further ahead gives
20 ps to its read paths and takes them from its input paths, which have the
most room, and a macro 20 ps less ahead needs 20 ps more of hold at its
inputs, which hold repair supplies. Hold is checked at both corners on the
extracted wires, and setup at the slow corner, so every macro's actual
advance is judged, not the 40 ps. With the derated macro figures
(240 ps clock-to-output, 55 ps setup and hold) and 25 ps of setup
uncertainty, the stages leave the following time for logic and wire:

=================  ============================================  ======
Path               Arithmetic                                    Logic
=================  ============================================  ======
SRAM to register   800 − 25 − 15 − (240 − 40)                    560 ps
Register to SRAM   800 − 40 − 55 − 25 − 60                       620 ps
SRAM to SRAM       800 − 40 − 55 − 25 − (240 − 40), less OCV     465 ps
=================  ============================================  ======

The SRAM-to-SRAM stages are the walker's next pointer and the lanes' bucket
update, and 465 ps holds them. The early macro clock costs 40 ps on the
register-to-SRAM paths, which have the most room. In return, hold at the
macro inputs needs 55 + 8 − 40 = 23 ps, which a flop's clock-to-output time
of about 30 ps at the fast corner covers. With the macros clocked alongside
the registers, each of the 3,376 macro inputs would need about three hold
buffers.

Test and scan
-------------

- 16 chains of muxed scan flops, stitched by location after the first
  global placement. Chains 0 to 14 hold core_clk flops and chain 15 the
  cfg_clk flops, so no chain crosses domains. No chain ends on the first
  stage of a synchronizer.
- Shift runs at 100 MHz with both clocks at 10 ns. The RTL instantiates
  ``clock_gate`` for the lane pipeline stages, the crossbar queues, the tail
  store rows and the counters, and ``scan_en`` opens these gates.
- In test mode the resets come from the ports. In functional mode the scan
  outputs are held low.
- LVT is used for flops, clock buffers and logic. SLVT goes only where repair
  needs it and stays below 25% of cells, counted by a project script.

ECO revisions
-------------

Both revisions are scripts on the routed base. Macros, pins, power grid and
clock tree stay as they are, each revision adds or moves at most 250 cells,
and new flops join existing clock leaves and scan chains. The RTL of each
revision is a patch in ``eco/`` that ``make`` applies to a copy of the frozen
RTL, so the base still builds from its own sources. What each revision shows
at the ports and registers is given in *Interface*, section ECO revisions.
The base ignores ``ack_reserved``, and both revision registers read zero in
it.

ECO 1: ack flush
~~~~~~~~~~~~~~~~

An ack with ``ack_reserved`` set asks for a flush of its connection. The
fence releases every queued descriptor of that connection regardless of
PSN, and the lanes write these signals through with status 2 and leave
their words unchanged. We mark the flushed signals with one shared flag
rather than a bit per signal, so that no queue between the walker and the
lanes gets wider. The price is that the signal path is drained before and
after each flush. The fence runs one flush at a time, in three steps.

#. **Drain.** The ack port register and the ack buffer carry the reserved
   bit with each ack. While a flush ack waits at the head of the ack buffer,
   the ack stage takes no ack, the intake queues no descriptor and no close
   starts. Walks already posted and rechecks run on, and rechecks take the
   table read port as if no ack were waiting. The fence waits until the
   signal path is empty: the table read stage, the walk list, the recheck
   list, the walker, the release queue and the crossbar's signal queues.
#. **Flush walk.** The fence then sets the flush flag and takes the flush
   ack. The ack stage applies the ack's PSN by the usual rules and, when the
   connection's list is in use, posts a walk through the walk list with the
   head distance set to unknown. The walk does not start from the ack
   stage's early head read, because that start carries the ack's own PSN,
   and a stale PSN would then be written back at the stop. While the flag
   is set, the walker takes every entry as passed, a prefetched row too,
   continues to the tail and posts no recheck. Its stop write leaves the
   head at the tail, the distance unknown and the slot after the head
   unknown.
#. **End.** When the signal path is empty again, the flag clears. Acks, the
   intake and closes resume in the next cycle.

The path is empty when the flag is set and no other walk can start while
it is set, so exactly the signals of the flush walk reach the lanes under
the flag. A lane samples the flag when it issues a signal, which is why the
lanes' own pipelines need no draining. A flushed signal is turned into an
add of zero at issue. The word is written back unchanged, the write-through
carries that word with status 2, and the bucket and overflow compares see
the unchanged word. A sleeping waiter never meets the current word, so a
flushed signal wakes nobody. The signal still counts in ``SIGNALS``, and
its write-through counts toward the write-through-before-wake-up rule like
any other. These changes sit at the lane's issue and in its write-through
queue, off the word update path.

``FLUSH_STATUS`` bit 0 is the OR of the flag and a flush ack at the head of
the ack buffer.

===========================================  =====  ============================================
Part                                         Cells  Basis
===========================================  =====  ============================================
Reserved bit in the ack port and ack buffer  15     9 flops and the head select
Flush control, holds and path-empty test     25     2 flops, state and hold terms
Walk post and walker override                20     forced walk, distance, stop without recheck
Lanes, status and add of zero                55     5 flops per lane (measured) and selects
``FLUSH_STATUS`` read                        2      one read multiplexer bit
Total                                        117
===========================================  =====  ============================================

All figures but the lanes' flops are estimates from the RTL. Synthesis of
one lane alone, at the core period and at 5 ns, adds exactly 5 registers
and 0.7 to 1.4 um\ :sup:`2` of area. Its total cell count falls by 62 and
by 9 cells, which is restructuring elsewhere in the lane.

Flat synthesis of the whole patched RTL, made with the base's choices,
gives 90,245 cells and 25,053 registers against the base's 90,219 and
25,020 (26 cells and 33 registers more). On the routed base the patch is
far larger than the change. Flat synthesis merged the fence's take, post
and pass decisions into their readers, so the routed base has no net for
most of the decisions that the flush changes, and the patch rebuilds every
cone behind them. It adds 9,625 cells in the whole run of commit 3e05c9e
(9,464 in that of f11dc54), against the limit of 250 cells added and
moved, so ECO 1 is not laid out. The attempts to bring the patch down are
recorded in ``runs/``.

ECO 2: spill flags
~~~~~~~~~~~~~~~~~~

The register block holds one flag per lane. Each is set by the lane's
spill event as it enters the register block, which is the same registered
pulse that the ``SPILLS`` counter counts, so a flag and its counter see the
same spills. A write to ``SPILL_FLAGS`` clears each flag whose data bit is
set. The set term wins over the clear, so a spill in the cycle of a
clearing write leaves its flag set, and a driver that writes back the value
it read clears only flags it has seen.

We synthesized the patched RTL as the flow does, with the base's choices,
and once more with the register block kept as a module of its own. The
flat figures are those of the fence RTL of commit 0a5ce0e, and the
register block's those of the frozen RTL, which has the same register
block.

==========================================  ======  ======  ======
Figure                                      Base    ECO 2   Change
==========================================  ======  ======  ======
Cells, flat                                 90,219  89,424  −795
Registers, flat                             25,020  25,024  +4
Register block cells, hierarchy kept        3,752   3,772   +20
Register block area (um\ :sup:`2`)          500.3   503.2   +2.9
==========================================  ======  ======  ======

Synthesis restructures paths across the design differently in each flat
run, so the flat difference says nothing about the change. The register
block's own count, 20 cells of which 4 are flops, is the estimate for the
revision. On the routed base the patch adds about 120 gates and flops
and removes about 60. The ECO stage's repair adds its own buffers, and
the base gates of paths that still miss its margin take a faster
threshold voltage in place (see the README for the revision's
disturbance).

Placement density stays low along the fence, crossbar and lane channels so
that the new cells can be placed without moving many others.

Model checking
--------------

The fence protocol is checked with two Murphi models at the smallest size at
which requests collide. ``make model`` runs them outside CI, the pipeline
model only after the message model has passed. A model that runs longer than
five minutes fails.

- The message model covers acks (reordered and duplicated), descriptors,
  releases, signals, waits and the close, and treats any message that a
  state does not expect as an error. Every ack, walk step, lane operation
  and close step is atomic. A close waits while a walk of its connection is
  posted or running, and from its decision on no ack or recheck of that
  connection is taken.
- The pipeline model follows the fence cycle by cycle. It has the
  connection table with its write register, the tail store, the walker with
  its claim, restart and yield, the write buffer, the walk list with its one
  push port, the recheck map with its registered, rotating pick, the pass of
  a held pick and the absorb of a recheck by an ack, the close, and the
  forwarding listed under *Fence unit*, with only the stalls and bypasses
  stated there.

Both check that each descriptor is released exactly once, only after it is
passed and in enqueue order per connection, and that no state deadlocks. The
pipeline model also checks that:

- a connection never has two walks, and the walk list never overflows
- a bank takes one table write a cycle, and the free-slot map one release
- a close never meets a walk of its own connection
- the table holds the acknowledged PSN and a valid head distance whenever
  the fence is quiet
- a passed signal in a quiet fence always has its connection's recheck
  posted, so no absorb or take loses it
- from every state the fence can drain by itself once inputs end, which
  covers the release of every passed signal, the intake and the pipeline in
  one liveness property

Sizes
~~~~~

The pipeline model has two connections on one table bank.

- Connection 0 has a list of up to two descriptors and is the only one
  closed.
- Connection 1 has a list of one descriptor. Each of its descriptors carries
  a new PSN, and its acks advance by one and come only while that
  descriptor is pending.

It has four queue slots in two queue banks, a three-entry walk list, a
two-entry write buffer and a two-entry release queue. PSNs have three bits
and run at most two ahead of the acknowledged PSN, so a head distance is
unknown, one or two. An ack or a recheck enters the table read stage only
with two walk list entries free, as in the RTL, so it meets at most one
waiting walk. Two connections never hold more than two walks, so the
overflow check cannot fail at this size. A recheck claims the table read
stage past waiting walks in any cycle that takes no ack and whose pick is
not held. Connection 1 lies in a higher group of 32 than connection 0, so
the pick's rotation can keep it.

The message model has one connection, one word, one lane, three queue slots
and 2-bit PSNs.

Left out
~~~~~~~~

The pipeline model leaves out:

- the walk list's prefetch reads, the row after a prefetched row, the read
  in a walk's start cycle, and the stops on prefetched rows that they
  allow. Each modelled walk reads its rows itself, and the slot after the
  head is never known.
- the ack buffer and credits, so an ack enters the table read stage in any
  cycle in which the fence may take one
- the descriptor queue in front of the intake and the free-slot prefetch
- the aging count, because a claim in any cycle without an ack, with a
  pick that is not held, includes every claim that the count gives. A claim
  that meets a held pick leaves the ack its cycle and only passes the pick.
- a yield after a release or while the walker holds for release room. It
  needs a second descriptor of connection 0 beside a walk of connection 1,
  which four slots cannot hold, so the model's walker yields only on an
  entry that it has not passed.
- stale and repeated acks, acks of connection 1 with nothing pending, and a
  descriptor of connection 1 on a PSN already used
- head distances above two
- the other table banks, whose writes never meet those of bank 0
- a close of connection 1, and descriptors of connection 0 while its close
  is under way

The message model leaves out the cycle timing, a second connection and a
second word, 3-bit PSNs, more than one lane, buckets of more than one way,
the crossbar queues and ack credits, the register port other than the close
command, and conditions other than EQ and one invalid code.

Results
~~~~~~~

The last ``make model`` run used 4 threads on a shared machine.

==============  =========  ===========  ========  ===============
Model           States     Rules fired  Time (s)  Result
==============  =========  ===========  ========  ===============
Message         5,911,482  40,451,986   84        No error found
Pipeline        1,443,622  4,988,081    105       No error found
==============  =========  ===========  ========  ===============

Most of the pipeline model's time goes into the liveness property.

Counterexamples
~~~~~~~~~~~~~~~

Each close hold was removed once from a copy of the pipeline model, and
each copy failed on the check that a bank takes one table write a cycle.
The traces below come from a single-thread search, which gives the
shortest.

- Without the walker hold in the close's read and update cycles the copy
  fails in 6 cycles (6,038 states). The first ack of connection 1 passes
  its one descriptor and is taken in the cycle in which the close of
  connection 0 is decided. In the close's read cycle it starts the walker
  directly, and the walker releases the descriptor and stops at the tail
  in the close's update cycle, so its stop writes bank 0 beside the
  close's write. This is the fault of a close's table write meeting a
  walker stop on its bank. The pipeline model and the review run (close
  beside a walk part, ``+test=close_bank``) both found it, and the walker
  hold fixed it.
- Without the write-back hold the copy fails in 8 cycles (22,069 states).
  A walk of connection 1 releases its descriptor and empties the list. The
  recheck from its enqueue is taken in the cycle in which the close of
  connection 0 is decided, and it posts a walk that finds head equal to
  tail. The walk list writes that walk back in the close's update cycle.

A side read, a second read path for rechecks on table banks that the ack
leaves free, was modelled and then withdrawn from the design. On that
variant the model found a double walk. A recheck of connection 0 taken by
the side read posted its walk a cycle later through a side post, while an
ack of connection 0 taken in the cycle after the side read started the
walker directly, so the post pushed a second walk of the walker's
connection (6 cycles, 3,947 states, with the variant's rule that no ack of
the side stage's connection is taken removed). The landed fence has one
table read stage and one push port, so this path does not exist.

Each counterexample becomes a directed test in the testbench, and both
are parts of the review run. In the write-back part (close beside a
write-back) connections of one bank take the recheck, the walk that finds
head equal to tail and the close in exactly the model's cycles, which the
part confirms from the missing credits at the ack port. On a copy of the
RTL without the write-back hold the part fails, because the write-back
wins the bank and the close's clear of its record is lost.
