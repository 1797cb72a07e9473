Design review
=============

The plan was reviewed before design work began, from the requirements and
the plan alone. Each finding of the plan's review is a concrete case that
broke the plan. The table gives the case, its severity, the fix now in the
*Specification* and the test or run that covers it. High means lost or wrong
data or a missed rate, medium a fault confined to a reset, an option or a
late change, and low a fault that the flow would catch, but late.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One-packet puts, each ack passing one signal with more pending. The
       walker read all four queue banks, spent a stop read and a discarded
       read on every walk and kept waiting walks in the ack buffer. Acks and
       releases ran at about 0.33 per cycle, and enqueue writes found no free
       cycle.
     - high
     - The chip enable is decoded from the pointer's bank bits. A walk
       continues past a released entry only when the ack's PSN lies after
       it, and stops at the tail without a read. Waiting walks sit in a walk
       list, and the next walk starts in the cycle after a stop. Enqueue rows
       go through a write buffer into banks the walker is not reading.
     - Workload run, one-packet-put pattern (``acks_per_cycle``,
       ``signals_per_cycle``)
   * - DR-2
     - One busy connection. Its acks and descriptors read and wrote one row
       of one table bank, acks won every cycle and ``signal_ready`` stayed
       low. Under uniform traffic descriptors reached at most 0.75 per cycle.
     - high
     - Tail records live in a store of flops, so descriptors never read the
       table. A list keeps its reserved slot when it empties, so only the
       first enqueue of a connection writes its ack record.
     - Workload run, busy-connection and uniform phases, intake rate printed
   * - DR-3
     - Enqueue onto the connection being walked. The walker read the
       reserved slot before the descriptor's write landed, took a stale row,
       and could release an old signal twice or follow a stale pointer into
       another list. Freeing the reserved slot of an emptied list raced the
       same write.
     - high
     - Enqueue rows stay in a write buffer that the walker reads instead of
       the memory when its next address equals that slot. Reserved slots are
       freed only by the close command.
     - Fence pipeline model. Directed test with an ack and a descriptor of
       one connection in one cycle, at each offset
   * - DR-4
     - A signal that satisfied four bucket waiters while the wake queue had
       one free entry lost three wake-ups. Write-throughs from four lanes,
       two per cycle, overran the one east port.
     - high
     - A lane issues only with room for every output of the new operation
       and of the one in flight. Bucket wake-ups queue as one group entry,
       overflow wake-ups wait in the overflow store, and each lane has its
       own write-through queue.
     - Stall test with ``wake_ready`` and ``word_ready`` low for long
       stretches during traffic, all wake-ups and write-throughs checked
   * - DR-5
     - Twelve releases to one lane after one coalesced ack filled its
       4-entry signal queue, and the walker, which had no stall, dropped the
       seventh. An immediate release and a walker release in one cycle shared
       one register.
     - high
     - A four-entry release queue, into which the walker reads only with
       room for every read in flight. A descriptor passed on arrival is
       released by a recheck walk through the same queue.
     - Directed test with one ack releasing 16 signals to one index, waits
       pending on that lane
   * - DR-6
     - Core reset alone in mid-traffic left every acknowledged PSN at 0. A
       descriptor at PSN 0x900010 counted as passed and was released without
       an ack, and later acks compared as stale.
     - high
     - An ack seen bit per connection, cleared by initialisation and by the
       close command. The first ack loads the PSN without comparison, and
       nothing is passed before it.
     - Reset test, core reset alone in mid-traffic at PSNs above 0x800000
   * - DR-7
     - ``wait_ready`` fell only below two free entries. With the lane not
       popping for three cycles, three waits to one lane arrived and the
       fifth entry was lost.
     - high
     - ``wait_ready`` falls when any lane's wait queue has fewer than three
       free entries, and the queues are 8 deep.
     - Directed test with waits to one index every cycle while that lane is
       stalled
   * - DR-8
     - Core reset between the core-side acknowledge and the cfg-side
       capture. ``csr_ack`` reached the cfg side with the read data already
       cleared.
     - medium
     - The core side of the handshake follows only the four-phase protocol
       and is not cleared by a core reset.
     - Reset test, core reset between acknowledge and capture, read value
       checked
   * - DR-9
     - ``LANES`` = 3 had no one-to-one hash and no even share of 8 word and
       12 bucket macros. ``LANES`` = 2 mapped indices 0 and 3 to one word.
     - medium
     - ``LANES`` takes 4 or 2. With 2, parity selects the lane and bits 10 to
       1 the word, and each lane has 4 word and 6 bucket macros.
     - Model and testbench with ``LANES`` = 2, run once if trial synthesis
       calls for it
   * - DR-10
     - A 95 um fence plus four 58 um slices left lane 3's right macro column
       3 um from the east edge, where rows get no taps.
     - low
     - Slice and fence widths are computed from the outline, with lane 3's
       right column flush with the edge.
     - Floorplan check in CI (keep-outs and edge rule), early sign-off tap
       check
   * - DR-11
     - Hold at the SRAM inputs (50 ps, 55 ps derated, plus 8 ps
       uncertainty) against a 30 ps flop clock-to-output at the fast corner
       needed about three buffers per input, about 9,400 in all.
     - low
     - SRAM clock pins are hung about 40 ps ahead of the registers. The
       remaining buffers are counted in the size estimate.
     - Placed and routed runs, hold at the fast corner and buffer count in
       the run table
   * - DR-12
     - Two descriptors of one connection with equal PSNs and an ack of
       exactly that PSN. The walk released the first and stopped, because
       the ack's PSN did not lie after it, and the second stayed pending
       until a later ack.
     - high
     - A walk that stops on an entry with its own PSN posts the connection on
       a recheck list, which the walker serves when it has no other walk.
       Descriptors of one connection must arrive in non-decreasing serial
       order of PSN.
     - Directed test, equal-PSN release
   * - DR-13
     - A waiter could receive its wake-up before the write-through of the
       word had left the word port, and a read of the word from memory then
       found the old value.
     - high
     - Each lane counts write-throughs queued and accepted at the east port.
       A wake-up leaves the lane only when the accepted count has reached
       the queued count taken when the wake-up was queued.
     - Directed test of wake-up after write-through order, word port
       stalled
   * - DR-14
     - Tail records sat in the table bank of another connection's ack
       record, and a descriptor that lost the read port once won it next.
       Acks on one connection and descriptors on a connection whose tail
       record shared that bank halved the ack rate.
     - high
     - Tail records live in a flop store, and acks own the table's read
       port. Only the first enqueue of a connection writes its ack record,
       in a cycle that no ack or walker write uses.
     - Workload run with descriptors arriving throughout and the shared-bank
       pattern
   * - DR-15
     - An ack on a connection whose list had emptied read the head, which was
       the reserved slot, and took the stale row left there for a pending
       signal.
     - high
     - The walker compares head with tail through the tail store before
       every head read and reads nothing when they are equal.
     - Directed test, ack on an emptied list
   * - DR-16
     - ECO 1 as first planned had no path for the flushed signals' error
       status, and its estimate exceeded the specification's 250-cell limit.
     - medium
     - ECO 1 is a flush of the signal path. The base provides status 2 on
       ``word_status`` and the unit idle bits in ``STATUS``. The estimate is
       120 to 180 cells.
     - ECO 1 cell count on the trial netlist
   * - DR-17
     - A descriptor whose PSN had already been acknowledged, arriving on an
       empty list, could not be released, because the intake no longer
       reads the ack record, and no later ack came.
     - high
     - An enqueue onto an empty list posts a recheck of its connection,
       which reads the ack record and releases what is passed.
     - Directed run, descriptor passed on arrival (with DR-15)
   * - DR-18
     - A first enqueue, a recheck or a close waiting for a table bank that
       a stream of acks kept busy could wait forever, and the register port
       with it.
     - high
     - Each uses its bank in any cycle the ack stage and walker leave it
       free, and takes it after 32 cycles, stalling acks for one cycle.
     - Workload, shared-bank pattern; registers run with closes in traffic
   * - DR-19
     - With acks stalled during the ECO 1 flush, the walker served another
       connection's recheck and released its signal under the error flag.
     - high
     - The ECO 1 flush also blocks rechecks and intake releases until the
       flag clears.
     - ECO 1 bench, when the revision is built
   * - DR-20
     - Checking the write-through order in the lane, with the accepted pulse
       returned across the die, could push ack to wake-up past 12 cycles.
     - medium
     - The lane registers the accepted pulse, and the uncontended wake-up
       still leaves two cycles after its write-through.
     - Latency run (11 cycles)
   * - DR-21
     - The 5,632-bit tail store was missing from the area estimate, so the
       core sized at 55% from the estimate came out above 60%.
     - medium
     - The outline is sized from the measured synthesis area.
     - Floorplan check, placed utilization
   * - DR-22
     - A recheck bit left set after its list emptied, then a close and a
       reopening, could release the new connection's first descriptor
       against the old PSN.
     - medium
     - A recheck walks only with ack seen set. Its bit clears when a walk
       of the connection reaches the tail and on close.
     - Pipeline model (close with a recheck posted); no directed test yet
   * - DR-23
     - A walk that released one signal and stopped left the next cycle
       without a read, so one-packet puts ran at half rate.
     - medium
     - The next walk's head read is issued in the stop cycle.
     - Workload, one-packet-put pattern
   * - DR-24
     - Clocking the SRAMs early was argued as helping SRAM-to-register
       paths only, while register-to-SRAM paths lose the same time.
     - low
     - The specification budgets register-to-SRAM paths at 735 ps less
       derates.
     - Placement and routing timing

   * - DR-25
     - One ack per cycle, each releasing one signal: by the Walker text the
       next walk starts in the cycle after a stop, so releases run at one
       per two cycles.
     - high
     - The RTL issues the next walk's head read in the stop cycle (DR-23),
       and a restarted walk reads on at once. The specification now says
       so.
     - Workload run, 0.970 released signals per cycle
   * - DR-26
     - Acks of four connections of one table bank in turn, each releasing
       one signal: every ack and every walk stop writes that bank, two
       writes a cycle on one port, and deferred PSN writes land after the
       two cycles that forwarding covers.
     - high
     - None yet. Forwarding pending writes from the walk list, or moving
       the walker's fields into flops, is the fix to weigh.
     - Not covered: no run sends every ack to one bank
   * - DR-27
     - A walk posted by an ack of C in its update cycle enters the walk list
       after a close of C has checked it. The close frees C's reserved
       slot, and the stale walk later reads that slot under the old PSN.
     - high
     - The close now waits while C is walked, in the walk list, in the ack
       stage or entering it. Whether the update cycle is covered is not
       shown, and the pipeline model does not have the close's new rules.
     - Directed close cases and the starvation run; the update-cycle case is
       not tested
   * - DR-28
     - A first enqueue's claim empties the ack stage for one cycle, but the
       walker's stop write and the walk list still go first on the write
       port, so the claim can be spent for nothing.
     - medium
     - The first enqueue's table write now goes ahead of an ack's. A walker
       stop on its bank in the claimed cycle still wastes the claim.
     - Starvation run (first descriptor released after 79 cycles, limit 100)
   * - DR-29
     - A close's update needs the tail store's write port, the free map's
       release and a table write in the same cycle as full intake and a
       releasing walker, with no stated priority.
     - medium
     - A close holds the intake for three cycles and the acks for two.
     - Directed close cases, starvation run
   * - DR-30
     - One ack passing 400 descriptors of one index: lane 0 takes one signal
       per two cycles, the walk lasts 800 cycles, later acks wait behind it
       and their credits come back long after 64 cycles with the east ports
       ready.
     - medium
     - None yet. The credit bound must also allow for a full lane signal
       queue, and the walk list's depth must be stated.
     - Not covered
   * - DR-31
     - The specification lets SRAM clocks arrive 0 to 80 ps early, while
       every SRAM budget assumes 40 ps, and the fast-corner advance is not
       given.
     - medium
     - None yet in the text. The routed run measured 25 to 50 ps at SS after
       global route and 19 to 35 ps at FF, and hold met by 6 ps at both
       corners.
     - Layout check, routed hold at SS and FF
   * - DR-32
     - A run of equal PSNs needs a walk per descriptor, up to 32 cycles each
       under load; closes lower the ack rate further; the last credit after
       reset can come at 267 cycles, not 264.
     - low
     - None yet in the interface text.
     - Resets run (credits within 264 edges as measured); the rest not
       covered
   * - DR-33
     - Floorplan figures ignore the 0.288 um stacking gaps (column tops,
       band area, placed utilization).
     - low
     - None yet.
     - Floorplan check

A review of the revised plan added DR-17 to DR-24. A review of the fence's
read-port claims, close rules and SRAM clocking added DR-25 to DR-33. The first review also
recomputed, and found sound, the macro area
(29,213 um\ :sup:`2`) and power (90 mW), the 330 x 220 um core at 55%, the
lane port schedule and operation order, the one-to-one lane hash, row
widths, the 256-cycle initialisation, the credit loop, the SRAM-to-SRAM stage
budget at the slow corner (about 465 ps of logic), the west, north and east
port paths, the 10-cycle path from ack to wake-up, the pins per edge and
the ECO 2 estimate. IR drop was not judged, because the plan gave no bump
pitch. *Integration notes* now state the pitch that the analysis assumes.
