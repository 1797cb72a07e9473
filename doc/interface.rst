Interface
=========

The signal and wait engine holds each put-with-signal descriptor until the
transport has acknowledged the put's last payload packet. It then applies the
signal to a 64-bit signal word, sends the new word out as a write-through and
wakes the remote waiters whose conditions the word now meets. Waiters arrive
as wait requests and sleep in the block until they are met.

This note gives what can be seen at the ports and registers. Figures assume
``LANES`` = 4 unless a line says otherwise. The field layouts and codes are
also defined in the package ``swe_pkg``.

Ports
-----

Data ports are registered at the block edge, and the ready outputs are
driven from registers. Widths are in bits.

West edge, transport acks:

==================  ===  =====  ========  ==================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  ==================================================
``ack_valid``       in   1      core_clk  An ack update is present
``ack_connection``  in   9      core_clk  Connection the ack belongs to
``ack_psn``         in   24     core_clk  PSN acknowledged on that connection
``ack_reserved``    in   1      core_clk  Ignored in the base, used by the ack flush revision
``credit_return``   out  1      core_clk  High for one cycle per credit returned
==================  ===  =====  ========  ==================================================

North edge, descriptors and wait requests:

=====================  ===  =====  ========  ==================================
Port                   Dir  Width  Clock     Meaning
=====================  ===  =====  ========  ==================================
``signal_valid``       in   1      core_clk  A descriptor is present
``signal_descriptor``  in   112    core_clk  Signal descriptor
``signal_ready``       out  1      core_clk  The block can take a descriptor
``wait_valid``         in   1      core_clk  A wait request is present
``wait_request``       in   96     core_clk  Wait request
``wait_ready``         out  1      core_clk  The block can take a wait request
=====================  ===  =====  ========  ==================================

East edge, wake-ups and word write-throughs:

===============  ===  =====  ========  ======================================
Port             Dir  Width  Clock     Meaning
===============  ===  =====  ========  ======================================
``wake_valid``   out  1      core_clk  A wake-up is present
``wake_data``    out  96     core_clk  Wake-up
``wake_status``  out  2      core_clk  Wake-up status
``wake_ready``   in   1      core_clk  The receiver takes the wake-up
``word_valid``   out  1      core_clk  A write-through is present
``word_data``    out  80     core_clk  Write-through
``word_status``  out  2      core_clk  Write-through status
``word_ready``   in   1      core_clk  The receiver takes the write-through
===============  ===  =====  ========  ======================================

South edge, register port, scan, clocks and resets:

==================  ===  =====  ========  =======================================================
Port                Dir  Width  Clock     Meaning
==================  ===  =====  ========  =======================================================
``csr_req``         in   1      cfg_clk   Register request level
``csr_write``       in   1      cfg_clk   1 for a write, 0 for a read
``csr_address``     in   12     cfg_clk   Register address in 32-bit words
``csr_write_data``  in   32     cfg_clk   Write data
``csr_ack``         out  1      cfg_clk   Register acknowledge level
``csr_read_data``   out  32     cfg_clk   Read data, valid while ``csr_ack`` is high after a read
``scan_in``         in   16     shift     Scan chain inputs
``scan_en``         in   1      shift     Scan shift enable
``test_mode``       in   1      shift     Test mode
``scan_out``        out  16     shift     Scan chain outputs
``core_clk``        in   1      none      Core clock, 800 ps
``cfg_clk``         in   1      none      Register port clock, 10 ns, asynchronous to core_clk
``core_rst_n``      in   1      async     Core reset, active low
``cfg_rst_n``       in   1      async     Register port reset, active low
==================  ===  =====  ========  =======================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0. The block
then ignores ``scan_in`` and holds ``scan_out`` low.

Field layouts
-------------

Reserved input bits are ignored and should be driven with zero. Output bits
marked zero are always zero.

Signal descriptor (``signal_descriptor``):

========  ==========  ============================================
Bits      Field       Meaning
========  ==========  ============================================
[8:0]     connection  Connection that carries the put
[32:9]    psn         PSN of the put's last payload packet
[43:33]   index       Signal index, 0 to 2,047
[44]      op          0 set, 1 add
[47:45]   reserved
[111:48]  operand     Value to set, or to add modulo 2\ :sup:`64`
========  ==========  ============================================

Wait request (``wait_request``):

========  ==========  ============================================
Bits      Field       Meaning
========  ==========  ============================================
[10:0]    index       Signal index to wait on
[13:11]   condition   Condition code
[15:14]   reserved
[31:16]   tag         Returned unchanged in the wake-up
[95:32]   value       Compare value
========  ==========  ============================================

Wake-up (``wake_data``):

========  ==========  ============================================
Bits      Field       Meaning
========  ==========  ============================================
[15:0]    tag         Tag of the wait request
[26:16]   index       Signal index of the wait request
[31:27]   zero
[95:32]   value       Word that the condition was tested against
========  ==========  ============================================

For status 0 the value is the word that met the condition. For status 1
and 2 it is the word that the wait request read when it was issued.

Write-through (``word_data``):

========  ==========  ============================================
Bits      Field       Meaning
========  ==========  ============================================
[10:0]    index       Signal index
[15:11]   zero
[79:16]   value       The word after the update
========  ==========  ============================================

Codes
-----

A condition compares the current signal word with the compare value, both
taken as unsigned 64-bit numbers.

====  ====  ==========================================
Code  Name  Met when
====  ====  ==========================================
0     EQ    word = value
1     NE    word ≠ value
2     GT    word > value
3     GE    word ≥ value
4     LT    word < value
5     LE    word ≤ value
6, 7        Invalid, answered at once with status 2
====  ====  ==========================================

====  ==================  ==========================================
Code  ``wake_status``     ``word_status``
====  ==================  ==========================================
0     Met, woken          Set
1     Rejected            Add
2     Invalid condition   Error, used only by the ack flush revision
3     Never sent          Never sent
====  ==================  ==========================================

A wait is rejected when it is unmet, its bucket is full and its lane's
overflow store is full.

Handshakes
----------

Valid and ready
~~~~~~~~~~~~~~~

A transfer happens at a rising edge of ``core_clk`` at which both valid and
ready are high. Beyond that the usual rules hold:

- Once the block raises ``wake_valid`` or ``word_valid``, it holds the valid,
  the data and the status until the transfer. Only a core reset withdraws
  them.
- The block needs no input held. A sender may change its data or lower its
  valid before a transfer, and the block takes only what is present at the
  transfer edge.
- ``signal_ready`` and ``wait_ready`` do not depend on the valid inputs of
  the same cycle, and they may fall without a transfer.
- ``wake_ready`` and ``word_ready`` may change in any cycle.

``wait_ready`` is low while any lane's wait queue has fewer than three free
entries, whatever the lane of the next request. A lane that stops taking
waits therefore holds back waits to every lane.

``signal_ready`` is low while the descriptor intake is full. This happens
when the queue has no free slot for the oldest descriptor in the intake or
when the release path is stalled. Descriptors leave the intake in the order
they arrived.

Credits on the west edge
~~~~~~~~~~~~~~~~~~~~~~~~

The transport has no ready. It keeps a credit count and sends an ack only
when it holds a credit, which the ack uses up.

- ``core_rst_n`` must also clear the transport's credit count.
- After reset and initialisation the block holds ``credit_return`` high for
  8 consecutive cycles, which gives the transport its 8 credits.
- After that, ``credit_return`` is high for one cycle for each ack buffer
  slot freed. At most one slot is freed per cycle.
- An ack that finds all 8 slots occupied has come without a credit. It is
  dropped and counted in ``DROPPED_ACKS``.
- Acks presented during reset or initialisation are ignored and not counted.

An ack sampled at edge 0 normally leaves the buffer at once, and
``credit_return`` is high for it in the cycle after edge 3. A transport that
takes at most 4 cycles from sampling ``credit_return`` high to the edge at
which the block samples the ack sent with that credit can therefore send one
ack per cycle without a pause.

An ack waits in the buffer, and its credit with it, in these cases only:

- while a close command is carried out, for at most two cycles per close;
- for one cycle, at most once in 32 cycles, when a recheck or a first
  enqueue has waited 32 cycles behind acks or walks and takes the table's
  read port from the ack stage;
- while the walk list is full. The walk list holds 8 walks. It fills when
  the release path is held back, because an east port is stalled or the
  lanes' signal queues are full, or when the walks ahead release more
  signals to one lane than that lane takes, one every other cycle. This is
  how back-pressure reaches the transport;
- in the ack flush revision, from the cycle in which a flush ack reaches
  the head of the buffer until its flush ends (see *ECO revisions*).

With the east ports ready and no flush, every credit comes back within 64
cycles of its ack plus two cycles for each signal that the walks posted
before it release. An ack that passes 400 descriptors whose signals
all go to one lane therefore holds back, for about 800 cycles, the credits
of later acks that find the walk list full. Acks run at one per cycle under the traffic of *Throughput*.

With the east ports ready and no flush, every descriptor that an ack
passes, except the later ones of a run of equal PSNs, is released within 96
cycles of the ack plus two cycles for each signal released ahead of it by
its own walk or by the walks posted before that walk, whatever other
connections send.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk``:

#. The requester raises ``csr_req`` with ``csr_write``, ``csr_address`` and,
   for a write, ``csr_write_data``. These must stay stable until ``csr_ack``
   is high.
#. The block performs the access and raises ``csr_ack``. After a read,
   ``csr_read_data`` holds the value while ``csr_ack`` is high.
#. The requester lowers ``csr_req``.
#. The block lowers ``csr_ack``. The next request may be raised once
   ``csr_ack`` is low.

``csr_read_data`` has no meaning at other times. In normal operation
``csr_ack`` rises within 8 ``cfg_clk`` cycles of ``csr_req`` rising and
falls within 8 cycles of ``csr_req`` falling. While core_clk logic is in
reset or initialising, the block starts no access, and a new request waits
until initialisation has finished.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted and reserved
addresses read zero and ignore writes. Writes to read-only registers are
ignored, and a read of ``CLOSE`` returns zero. The registers are held in
the core_clk domain, so a register port reset alone changes none of them. The
reset value in the table is the value after a core reset.

========  ================  ======  ==========  ===========================================
Address   Name              Access  Reset       Meaning
========  ================  ======  ==========  ===========================================
0x000     ``ID``            R       0x53570100  Block identifier and version
0x001     ``STATUS``        R                   Initialisation and idle bits
0x002     ``CLOSE``         W                   Close the connection given in data [8:0]
0x003     ``CLOSE_STATUS``  R       0           Result of the last close
0x004     ``DROPPED_ACKS``  R, C    0           Acks dropped for want of a credit
0x005     ``FREE_SLOTS``    R       1024        Free queue slots, in [10:0]
0x010+8n  ``SIGNALS``       R, C    0           Signals issued by lane n
0x011+8n  ``WAITS``         R, C    0           Wait requests issued by lane n
0x012+8n  ``WAKES``         R, C    0           Wake-ups with status 0 sent by lane n
0x013+8n  ``SPILLS``        R, C    0           Waiters placed in lane n's overflow store
0x014+8n  ``REJECTS``       R, C    0           Waits of lane n answered with status 1 or 2
0x030     ``SPILL_FLAGS``   R, W1C  0           Spill flag per lane, ECO 2 only, zero in the base
0x031     ``FLUSH_STATUS``  R       0           Flush in progress, ECO 1 only, zero in the base
========  ================  ======  ==========  ===========================================

Lane n runs from 0 to ``LANES`` − 1. With ``LANES`` = 2 the counters of lanes
2 and 3 read zero.

``STATUS`` fields:

=====  =============  ==========================================================
Bits   Field          Meaning
=====  =============  ==========================================================
0      init_done      1 once initialisation has finished
1      fence_idle     The fence unit holds no ack, walk, intake descriptor,
                      close or release
2      crossbar_idle  All lane queues of the crossbar are empty
3      lanes_idle     No lane has an operation, wake-up or write-through left
                      to send
4      arbiter_idle   Both east skid buffers are empty
31:5   zero
=====  =============  ==========================================================

Descriptors that wait for acks and waiters that sleep do not count as work.
Because an access waits for the end of initialisation, a read of ``STATUS``
always finds ``init_done`` set.

``CLOSE_STATUS`` fields:

=====  ==========  ==============================================================
Bits   Field       Meaning
=====  ==========  ==============================================================
0      refused     The last close was refused because descriptors were pending
1      pending     A close is waiting to be carried out
31:2   zero
=====  ==========  ==============================================================

A ``CLOSE`` write is acknowledged only once the close has been carried out
or refused, so a read through the register port always finds ``pending``
clear.

Counters
~~~~~~~~

Counters (access C) are 32 bits wide and wrap. A write clears a counter
whatever the data. An event in the same cycle as the clearing write leaves
the counter at 1. A read returns the count of one cycle between ``csr_req``
rising and ``csr_ack`` rising, taken whole.

Once all idle bits in ``STATUS`` are set, and while no counter has been
cleared or has wrapped, each lane satisfies

    ``WAITS`` = ``WAKES`` + ``REJECTS`` + waiters asleep in the lane.

Queue slots and the close command
---------------------------------

The signal queue has 1,024 slots. Each connection in use keeps one reserved
slot at the end of its list, and the intake keeps 4 free slots in hand for
the descriptors it has in flight. The queue therefore holds at least 1,020 pending
descriptors less the number of connections in use, and never fewer than
508. ``signal_ready`` falls when no more than 4 slots are free.

- A connection comes into use with its first descriptor that is queued. That
  descriptor takes two slots, and each later one takes one.
- A connection stays in use after its list empties, until a close succeeds.
- A descriptor that is already passed when it arrives is queued like any
  other and released without a further ack, so it holds its slot for a few
  cycles.
- ``FREE_SLOTS`` counts the slots that neither hold a descriptor nor are
  reserved.

A write of connection C to ``CLOSE`` is carried out before ``csr_ack``
rises, so ``CLOSE_STATUS`` can be read straight after it.

- If C has no pending descriptor, the close clears C's ack seen bit, frees
  its reserved slot and takes it out of use. ``refused`` is cleared.
- If C has pending descriptors, nothing changes and ``refused`` is set.
- A close of a connection that is not in use succeeds and only clears its
  ack seen bit.

PSN arithmetic
--------------

PSNs are 24-bit serial numbers. For two PSNs x and y, let

    d(x, y) = (x − y) mod 2\ :sup:`24`.

- x is after y when 1 ≤ d(x, y) ≤ 2\ :sup:`23` − 1.
- x is at or after y when d(x, y) < 2\ :sup:`23`.

An ack is cumulative. Its PSN n acknowledges n and the PSNs before it on
its connection. Each connection has an ack seen bit and an acknowledged PSN
A, which an ack updates as follows:

- If ack seen is clear, A becomes n and ack seen is set, with no comparison.
- If ack seen is set and n is after A, A becomes n.
- Otherwise the ack is stale or a duplicate and changes nothing.

A descriptor with PSN P is passed when ack seen is set and A is at or after
P. For example, A = 0x000005 passes P = 0xFFFFF0 because d(A, P) = 0x15,
and A = 0x800000 does not pass P = 0 because d(A, P) = 2\ :sup:`23`. The
transport should keep all pending PSNs within 2\ :sup:`23` − 1 of the
acknowledged PSN. The block applies these formulas in all cases.

Ordering
--------

Releases
~~~~~~~~

- A descriptor is released exactly once, and only after it is passed.
- A passed descriptor is released without a further ack.
- Descriptors of one connection are released in the order they were
  accepted.
- Releases of different connections have no order between them.

Descriptors of one connection must arrive in non-decreasing serial order of
PSN, each at or after the one before it. A descriptor whose PSN lies before
that of an earlier descriptor of its connection waits behind it and is
released with it or later, never before it is passed itself.

When an ack's PSN equals the PSN of several descriptors in a row, its walk
releases the first of them and stops. The others are released by a second
walk, which runs when the walker next has a cycle without other work or
with the connection's next ack, whichever comes first. They are still
released in order and exactly once.

Signals and waits
~~~~~~~~~~~~~~~~~

A released signal sets or adds to its word and then gives exactly one
write-through, with status 0 for a set and 1 for an add. Signals to one index
are applied, and their write-throughs sent, in release order. All words
are zero after initialisation.

Each wait request gets exactly one wake-up, unless it is still asleep at a
core reset:

#. A wait with condition code 6 or 7 is answered at once with status 2.
#. A wait whose condition the current word meets is answered at once with
   status 0.
#. Otherwise it sleeps in a free way of its bucket.
#. If the bucket's four ways are full, it sleeps in the lane's overflow store
   (8 waiters per lane), and ``SPILLS`` counts it.
#. If the overflow store is full too, it is answered at once with status 1.

A sleeping waiter is woken by the first signal to its index after which the
word meets its condition, and the wake-up carries that word. A signal never
wakes a waiter of another index, even one in the same bucket. A waiter in
the overflow store stays there until it is woken, even when a way of its
bucket frees. A met waiter keeps its entry until its wake-up has moved to
the lane's wake queue, so while the wake port stalls a wait into a full
bucket can be rejected.

Lanes and buckets
~~~~~~~~~~~~~~~~~

Index i selects its lane, its word and its bucket as follows:

=====  ==========================================================  ============  ======
LANES  Lane                                                        Word in lane  Bucket
=====  ==========================================================  ============  ======
4      i[1:0] ^ i[3:2] ^ i[5:4] ^ i[7:6] ^ i[9:8] ^ {1'b0, i[10]}  i[10:2]       i[9:2]
2      ^i[10:0]                                                    i[10:1]       i[9:1]
=====  ==========================================================  ============  ======

With either value, two indices share a bucket when, and only when, they
differ in bits 10 and 0 alone (i and i ^ 0x401).

East port order
~~~~~~~~~~~~~~~

A wake-up is transferred at a later edge than the write-through of every
signal that its lane issued up to and including the operation that produced
the wake-up.
A waiter that is woken and then reads the word from memory therefore finds
the word of its wake-up or a later one. Apart from this rule the order on
the east ports is free, including the order of the wake-ups of one signal
and of wake-ups from different lanes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A wait and a signal on one word in one cycle
     - They enter the lane's wait queue and signal queue. The lane alternates
       between the queues and takes the two in the order it issues them,
       which is free. If the signal goes first, the wait sees the new word.
       If the wait goes first, it sees the old word, and if it sleeps, the
       signal then tests it against the new word. Either way no waiter is
       left asleep on a word that meets it.
   * - Two signals to one word
     - Applied in release order, each with its own write-through.
   * - An ack and a descriptor of one connection in one cycle
     - The order is free. If the ack passes the descriptor, the descriptor is
       released exactly once in either order, after the earlier descriptors
       of its connection. Otherwise it waits for a later ack.
   * - Acks of one connection in successive cycles
     - Applied in arrival order by the rules of PSN arithmetic.
   * - Two waits into one bucket
     - Each takes a free way, in issue order. A fifth unmet waiter goes to
       the overflow store.
   * - A wait into a full bucket with a full overflow store
     - Answered at once with status 1 and counted in ``REJECTS``.
   * - A register write and a counter event in one cycle
     - The counter ends at 1.
   * - A register read and a counter event
     - The value of one cycle inside the access.
   * - A close and an ack or descriptor of the same connection on its way
     - The driver must not close a connection with acks or descriptors on
       their way. If it does, the close is taken either before or after
       them, and which one is free. Taken before, the ack loads its PSN
       afresh, or the descriptor opens a new list that waits for an ack.
       Taken after, the ack's PSN is lost, or the close is refused while the
       descriptor is pending.
   * - A close of a connection with pending descriptors
     - Refused, and nothing changes.
   * - A register access and a reset
     - As described under Resets.

Throughput and latency
----------------------

=================  ==================  ============================================================
Figure             Value               Conditions
=================  ==================  ============================================================
Acks               1 per cycle         Sustained, with no close in progress and no recheck waiting
Released signals   1 per cycle         Sustained, with signal indices spread evenly over lanes
Wait requests      1 per cycle         Sustained at the same time, indices spread evenly
Descriptor intake  up to 1 per cycle   While the queue has room and the release path runs
Ack to wake-up     at most 12 cycles   No contention
=================  ==================  ============================================================

A walk that stops on a released signal whose PSN equals the ack's posts a
recheck of its connection, and so does every enqueue. Under one ack per
cycle such a recheck waits and then takes one cycle in 32 from the acks.
Acks then run at 31 in 32 cycles, 0.969 per cycle, which is still above the
0.952 per cycle that an 800 Gb/s port brings at 84-byte frames (1.19 G
acks/s at 1.25 GHz).

- When every ack's walk releases one signal and then meets its
  connection's next descriptor, not yet passed, acks and releases keep the
  same 31 in 32 cycles, in whatever order the connections are
  acknowledged. This holds also when a connection's next ack comes while
  its last walk still waits, so that the walk releases two signals. Each
  such walk reads two rows of its connection's list, and a queue bank
  gives one read a cycle, so the rate needs the lists of consecutive walks
  to lie in different banks most of the time. Lists fill their slots
  lowest first, so with a round-robin intake each list tends to stay in
  one bank. When all walks for a while come from lists in one bank, such
  as two connections of one bank acknowledged in turn, acks fall towards
  one in two cycles.
- A run of n descriptors with one PSN is released one recheck at a time,
  so under one ack per cycle its last signal may come up to 32 n cycles
  after the ack that passes them.
- Each close holds the acks for two cycles.
- After a core reset the 8 credits have come back within 272 cycles of
  ``core_rst_n`` rising.

Each lane starts one operation every other cycle, so the four lanes
together take exactly one signal and one wait request per cycle, with no
spare. Spread evenly means that consecutive released signals, and
consecutive wait requests, visit the lanes in turn (lane 0, 1, 2, 3, 0, ...)
and that wake-ups stay below one per cycle. Indices drawn at random load the
lanes unevenly, and then the rates fall below one per cycle, because a lane
that falls behind cannot catch up.

Ack to wake-up is counted from the edge at which the block samples
``ack_valid`` high (cycle 0) to the edge after which ``wake_valid`` is high.
No contention means that the fence, crossbar and lane hold no other work,
the signal is the first that the ack releases, the waiter sleeps in its
bucket, and ``wake_ready`` and ``word_ready`` are high. Each further signal
that one ack releases leaves the fence one cycle after the one before it.
The workload run measures the descriptor intake rate and reports it.

Resets
------

Both resets are asynchronous inputs. Each passes a two-flop synchronizer and
then acts synchronously, and each must stay low for at least three cycles of
its own clock with that clock running. A reset takes effect at the third
rising edge of its clock after the input falls. Until then the ports behave
as before, and whatever they accept in those cycles is lost with the rest of
the state. The logic leaves reset within three edges of the input rising.
In test mode the reset ports act directly.

Core reset alone
~~~~~~~~~~~~~~~~

- All pending descriptors, released signals, sleeping waiters, signal words
  and counters are lost. Words and counters read zero, ``CLOSE_STATUS`` is zero and
  ``FREE_SLOTS`` is 1,024.
- All ack seen bits are cleared, so the first ack of each connection loads
  its PSN without comparison, and no descriptor is passed before that.
- ``signal_ready``, ``wait_ready``, ``wake_valid``, ``word_valid`` and
  ``credit_return`` are low in reset. A wake-up or write-through that was
  presented and not yet taken is withdrawn.
- The transport must clear its credit count with the same reset.
- After the reset the block initialises its memories for 256 cycles. During
  reset and initialisation no port accepts a transfer and acks are ignored.
  ``signal_ready`` and ``wait_ready`` rise, and the first of the 8
  consecutive credits is returned, no earlier than 256 and no later than 264
  cycles after ``core_rst_n`` rises.
- The core side of the register handshake is not cleared. An access that the
  core side performed before the reset completes, and a read returns the
  value read before the reset. A request that reaches the core side during
  reset or initialisation waits and is then performed on the new state.
- The register port's logic runs on and needs no action.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``csr_ack`` is low in reset and the port gives no acknowledge. A request in
  flight is abandoned.
- An abandoned write has taken effect if the core side had already seen it,
  so a counter may have been cleared or a close carried out. Otherwise it
  has no effect. Reads have no side effects.
- After the reset, ``csr_ack`` stays low until the core side has finished the
  abandoned handshake. A request raised in the first cycle after the reset
  is then served normally, with ``csr_ack`` at most 2 ``cfg_clk`` cycles
  later than in normal operation.
- Registers, counters and all traffic are unaffected.

ECO revisions
-------------

Each revision below is described against the base. In the base,
``ack_reserved`` is ignored and ``SPILL_FLAGS`` and ``FLUSH_STATUS`` read
zero. The two revisions share no port, register or state, so where both are
present neither changes the other. Everything else in this note holds in
both.

Ack flush (ECO 1)
~~~~~~~~~~~~~~~~~

An ack with ``ack_reserved`` set is a flush ack. It releases every queued
descriptor of its connection regardless of PSN, and each of these signals
gives a write-through with the error status and leaves its word unchanged.

=========================  ====================================================================
Item                       Encoding
=========================  ====================================================================
Flush request              ``ack_reserved`` = 1 with ``ack_valid``. ``ack_connection`` names the
                           connection, and ``ack_psn`` is applied as for any other ack.
Flushed write-through      ``word_status`` = 2. ``word_data`` carries the signal index and the
                           word as it stands, unchanged by the signal, for a set and an add alike.
Wake-ups                   A flushed signal wakes no waiter. ``wake_status`` keeps its codes, and
                           2 still means an invalid condition.
``FLUSH_STATUS`` bit 0     1 while a flush is in progress
=========================  ====================================================================

A flush runs as follows.

- A flush ack is an ack in every other respect. It uses a credit, and
  without one it is dropped, counted in ``DROPPED_ACKS`` and flushes
  nothing. Its PSN updates the connection's acknowledged PSN and ack seen
  bit by the rules of PSN arithmetic.
- The flush starts when the flush ack reaches the head of the ack buffer,
  after the acks sampled before it. From then until the flush ends, no other
  ack is applied, no descriptor is queued and no close starts. A close that
  starts in the cycle in which the flush ack reaches the head is carried
  out while the signal path drains, before the flush releases anything.
  Walks of earlier acks finish first, and their signals are written through
  with status 0 or 1. A close that waits for a flush raises ``csr_ack``
  only after it is carried out, which can be later than the 8 cycles of
  normal operation.
- The flush releases the descriptors of its connection that the walks and
  rechecks of earlier acks leave queued, in the order in which they were accepted, each exactly once.
  The release rules of *Ordering* hold, except that these descriptors need
  not be passed. Each gives one write-through with status 2.
- The flush ends once every flushed signal has been issued in its lane.
  Their write-throughs may still be waiting for the east port then. Acks and
  descriptors are taken again from the next cycle.
- Wait requests are taken and answered as usual during a flush. A wait sees
  its word unchanged by any flushed signal.
- While the flush holds the intake, ``signal_ready`` falls once the intake
  is full. Acks behind the flush ack wait in the ack buffer with their
  credits until the flush ends.
- ``SIGNALS`` counts flushed signals. No other counter counts them.
- ``FLUSH_STATUS`` bit 0 is 1 from the cycle in which the flush ack reaches
  the head of the ack buffer until the flush ends, and bits 31:1 read zero.
  A read returns the value of one cycle between ``csr_req`` rising and
  ``csr_ack`` rising, and writes are ignored.

A descriptor is queued a few cycles after it is accepted, so whether one
that arrives close to the flush ack is flushed is free. The flushed
descriptors are always the oldest pending ones of the connection, so no
descriptor is flushed while an older one stays pending. A testbench can rely
on two cases:

- A descriptor of the connection accepted 16 or more cycles before the edge
  that samples the flush ack is flushed, if the fence was idle when it was
  accepted (``STATUS`` bit 1) and the block took no other ack or descriptor
  and carried out no close from then to that edge.
- Under the same conditions, a descriptor accepted at or after that edge is
  not flushed. It stays pending and is released by a later ack that passes
  it.

Spill flags (ECO 2)
~~~~~~~~~~~~~~~~~~~

``SPILL_FLAGS`` holds one sticky flag per lane. Its access is read and
write-one-to-clear: a read returns the flags and changes nothing, and a write
clears flag n when data bit n is 1 and leaves it when bit n is 0. Other data
bits are ignored. The flags are 0 after a core reset.

======  =======  ===================================================================
Bits    Field    Meaning
======  =======  ===================================================================
n       spill_n  Lane n has placed a waiter in its overflow store since the flag was
                 last cleared
31:4    zero
======  =======  ===================================================================

With ``LANES`` = 2, bits 3:2 read zero as well.

- A flag is set by exactly the events that ``SPILLS`` of its lane counts. A
  wait that is rejected with status 1, because its bucket and the overflow
  store are full, sets nothing.
- Clearing ``SPILLS`` leaves the flags as they are, and clearing a flag
  leaves ``SPILLS`` as it is.
- A read returns the flags of one cycle between ``csr_req`` rising and
  ``csr_ack`` rising.
- A spill and a clearing write that meet in one cycle leave the flag set. A
  driver that reads the flags and writes back the value it read therefore
  clears only flags that it saw set. A lane whose flag it saw clear keeps
  every spill that came after the read.
- Seen at the ports, a spill of a wait request accepted after ``csr_ack``
  of the clearing write has risen always leaves its flag set. For a wait
  request accepted earlier, whether the write clears the flag depends on
  the cycle of the spill and is free.
- A core reset clears every flag. A register port reset alone leaves them,
  and a clearing write that it abandons has taken effect or not, as for any
  write (see *Resets*).

Requests that meet in the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A flush ack and a close of the same connection
     - Carried out one after the other, never together. A close whose
       ``csr_ack`` has risen before the flush ack is sampled goes first. If
       descriptors were pending it was refused, and the flush then releases
       them. A close written after a read of ``FLUSH_STATUS`` has returned
       1 for the flush is carried out after the flush, and it then succeeds
       unless a descriptor of the connection was queued after the flush.
       Otherwise the order of the two is free.
   * - A flush ack and, in the next cycle, a normal ack of the same
       connection
     - The normal ack waits in the ack buffer until the flush ends. It is
       then applied to the acknowledged PSN that the flush ack left, by the
       usual rules, and releases only descriptors queued after the flush
       that it passes. A flushed descriptor is never released again.
   * - A normal ack and, in the next cycle, a flush ack of the same
       connection
     - The normal ack and its walk finish first, and the descriptors it
       passes are written through with status 0 or 1. The flush then
       releases the rest with status 2.
   * - Two flush acks in a row
     - Each runs its own flush, in arrival order. The second releases only
       descriptors queued between the two.
   * - A flush ack for a connection with no pending descriptor, or not in
       use
     - Nothing is released. The PSN is applied, and acks and descriptors
       are still held until the signal path has drained.
   * - A flush and a full lane or a stalled east port
     - The flush waits, as any release does, with the acks behind it and
       their credits held in the ack buffer, until the lane takes its
       signals. Nothing is dropped. A flushed signal changes no bucket and
       no overflow store, full or not.
   * - A flush and a wait on the same index
     - The wait sees the word unchanged by the flushed signal and is
       answered by the usual rules.
   * - A flush and a core reset
     - The reset ends the flush. Afterwards ``FLUSH_STATUS`` reads 0, and
       write-throughs of flushed signals not yet taken are withdrawn as
       under *Core reset alone*. A flush ack presented during reset or
       initialisation is ignored. A flush ack sent with the first credit
       after initialisation runs normally.
   * - A flush and a register port reset
     - The flush is unaffected. A read of ``FLUSH_STATUS`` in flight is
       abandoned.
   * - A clearing write to ``SPILL_FLAGS`` and a spill of that lane in one
       cycle
     - The flag stays set.
   * - A clearing write and a spill of another lane
     - Each flag follows its own lane.
   * - A wait into a full bucket with a full overflow store
     - Rejected with status 1. The spill flag is unchanged.
   * - A spill and a core reset
     - The flag is 0 after the reset, and the first read after
       initialisation returns 0.
