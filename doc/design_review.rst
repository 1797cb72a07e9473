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
     - Each bank takes one write a cycle through a write register, and
       each ack costs its bank one write (DR-34). An ack that meets the
       walker's stop on its bank waits in the walk list, whose entry holds
       the newest copy until it is written, and the ack stage forwards the
       write register as well as the writes of its read cycle.
     - Run ``+test=review``, bank acks part (alone ``+test=bank_acks``):
       one ack per cycle on connections 0, 4, 8 and 12 in turn, then on all
       128 connections of bank 0, each releasing one signal while
       descriptors keep the lists full. Passes, with 1.000 and 0.978 acks
       per cycle, every signal written through once and in order, and
       credits back within 8 cycles.
   * - DR-27
     - A walk posted by an ack of C in its update cycle enters the walk list
       after a close of C has checked it. The close frees C's reserved
       slot, and the stale walk later reads that slot under the old PSN.
     - high
     - The close now waits while C is walked, in the walk list, in the ack
       stage or entering it. Whether the update cycle is covered is not
       shown, and the pipeline model does not have the close's new rules.
     - Run ``+test=review``, close part (alone ``+test=close_update``): the
       close of C swept from 3 cycles before to 4 after the ack's update
       cycle, with descriptors pending and on an emptied list, and the
       offsets read from credit gaps. The update cycle is reached in both,
       the close then waits for the walk, and nothing is released twice or
       early. Passes, and ``FREE_SLOTS`` matches *Interface* after every
       close. The lost slot that this part found in a close beside a walk
       of another connection is DR-42.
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
     - *Interface* (Credits on the west edge) now states the walk list's
       depth, 8 walks, and the bound: 64 cycles plus two cycles for each
       signal that the walks posted before the ack release. No credit is
       lost.
     - Run ``+test=review``, long walk part (alone ``+test=long_walk``),
       against the bound of *Interface* (Credits on the west edge): 64
       cycles plus two for each signal passed and not yet written through
       when the ack is sampled. Passes: the walk lasts 818 cycles, 8 later
       acks leave their walks in the walk list, and the slowest credit
       comes back 773 cycles after its ack against a limit of 868 cycles
       (402 signals ahead). No credit comes closer than 60 cycles to its
       limit. Against the old 64 cycles the part fails, and with one cycle
       per signal (466 cycles for that ack) it fails too.
   * - DR-31
     - The specification lets SRAM clocks arrive 0 to 80 ps early, while
       every SRAM budget assumes 40 ps, and the fast-corner advance is not
       given.
     - medium
     - *Specification* (SRAM timing) now gives the tuned advance of 40 ps at
       the slow corner, its routed spread of about 20 to 60 ps, about 20 to
       35 ps at the fast corner, and which paths gain or lose.
     - Layout check, routed hold at SS and FF
   * - DR-32
     - A run of equal PSNs needs a walk per descriptor, up to 32 cycles each
       under load; closes lower the ack rate further; the last credit after
       reset can come at 267 cycles, not 264.
     - low
     - *Interface* (Throughput and latency) now states the release time of
       a run of equal PSNs, the two cycles of each close and the credits
       after reset.
     - Resets run (credits within 264 edges as measured); the rest not
       covered
   * - DR-33
     - Floorplan figures ignore the 0.288 um stacking gaps (column tops,
       band area, placed utilization).
     - low
     - *Floorplan* (Columns and widths) counts the 0.288 um gaps: a
       three-macro column is 168.576 um high and the band above it
       61.194 um.
     - Floorplan check
   * - DR-34
     - Acks of one bank each releasing one signal: if the ack wrote its PSN
       and the walk's stop wrote head and distance, every ack would need two
       writes on one write port, and the rate would fall to one half.
     - high
     - An ack writes the table only when it posts no walk. An ack that posts
       a walk or forwards its PSN to the walker writes nothing, and the stop
       writes the whole record (*Specification*, Table writes).
     - Run ``+test=review``, bank acks part (see DR-26)
   * - DR-35
     - A write-back entry in the walk list carries a head read before a
       stop of the same connection, or before a first enqueue, and later
       puts the stale head back.
     - high
     - A connection has at most one walk, in the walker or the walk list,
       and acks update it in place. A write-back of a list not in use
       writes the ack fields only.
     - Pipeline model; run ``+test=review``
   * - DR-36
     - A claimed recheck read while the walker walks the same connection
       posts a second walk from the old head, which releases signals twice.
     - high
     - Every recheck read has the same exclusions, and the stage ends a
       recheck whose connection the walker or the walk list holds.
     - Pipeline model; starvation run
   * - DR-37
     - The side read takes the same registered pick again in the next
       cycle and posts a second walk.
     - high
     - The side read was built with the side stage on its exclusion list
       and the pick loaded without the taken bit, and then withdrawn. It
       met 1.000 acks per cycle in the workload, but its third tail-store
       port and second walk list port added about 7,200 cells, and the
       design missed setup by 65 ps at placement and 111 ps after the tree
       (run of 01:32). Rechecks take the table read stage alone, as
       before.
     - Not applicable without the side read. The updated pipeline model
       found this double walk before the fix.
   * - DR-38
     - A side read of C meets an enqueue onto C's empty list, whose recheck
       bit the side read clears.
     - high
     - Built with the set winning, then withdrawn with the side read (see
       DR-37).
     - Not applicable without the side read. The recheck map's set already
       wins over a take's clear.
   * - DR-39
     - Two pushes a cycle: with "room for three" the walk list overflows by
       one when the side read and acks keep posting behind a long walk.
     - high
     - Built with room for every push under way, then withdrawn with the side read (see
       DR-37).
     - Not applicable without the side read. With one push port the walk
       list keeps the rule of two free entries per ack.
   * - DR-40
     - An ack of C in the cycle in which the walker stops on C leaves a
       passed descriptor behind if the stop ignores the new PSN.
     - high
     - The stop becomes a restart at the stop slot with the ack's PSN, and
       writes nothing.
     - Pipeline model; directed and random runs
   * - DR-41
     - An enqueue of C between a close's read and the visible clear of list
       in use writes into the slot that the close frees.
     - high
     - The intake is held from the close's decision until the clear can be
       read.
     - Directed close cases; run ``+test=review``, close part
   * - DR-42
     - In a close's update cycle a walker stop of another connection on the
       same bank, or in the next cycle a walker's slot release, meets the
       close's table write or slot release, and one is lost.
     - high
     - In the close's read and update cycles the walker issues no read and
       the walk list writes nothing back.
     - Run ``+test=review``, close beside a walk part (alone
       ``+test=close_bank``): a close of an emptied connection C while the
       walker releases 12 signals of another connection of C's bank and
       stops on an unpassed descriptor or at the tail, with the close's
       read swept from 10 to 17 cycles after that walk's ack. The walker's
       stop would fall in the close's update cycle at 14 and 13 cycles.
       Passes: C reopened at or before its old PSN waits for a new ack,
       and ``FREE_SLOTS`` follows *Interface* at every step. On a copy of
       the RTL without the rule above the part fails, releasing the
       reopened descriptor early in both update-cycle rounds and losing a
       slot in each round whose close meets the walk's releases. The close
       beside a write-back part reaches the walk list's write-back in the
       close's update cycle and fails on a copy without the write-back
       hold, where the closed connection's descriptor is written through
       before its ack.
   * - DR-43
     - A recheck starves when the side read's rotation runs in step with
       the acks, when its bank's pick stays on a connection that acks keep
       busy, or when every ack reads its bank.
     - high
     - The side read was withdrawn (see DR-37). Every recheck that acks
       hold back claims a cycle after 32, which bounds its wait. The pick
       rotates and moves on past a connection that is in the ack stage or
       the walk list, and the wait count runs on through such a pass and
       holds until a claim is used, so a claim that meets a busy pick goes
       to the next one.
     - Starvation and busy recheck runs. Run ``+test=dr43`` of the fence
       recheck bench holds the pick on a busy connection and passes.
   * - DR-44
     - A close waiting at a core reset, and in-use bits in gated rows of the
       tail store, could survive the reset.
     - medium
     - A close still waiting at a core reset is acknowledged, and the reset
       opens every row gate of the tail store.
     - Resets run
   * - DR-45
     - The third read port of the tail store, four write registers, the
       side stage and a second push port add area to a fixed outline.
     - low
     - Withdrawn with the side read. The write registers stay, and the
       synthesized netlist has 90,219 cells (89,710 before).
     - Synthesis and layout check
   * - DR-46
     - The side read of the fourth rate attempt drops an enqueue recheck
       against an older record while an ack taken before the list came
       into use waits in the walk list as a write of its own. The write
       lands without a walk, and a descriptor passed on arrival is never
       released.
     - high
     - Fixed in that plan by reading such a recheck again while the walk
       list holds its connection, then withdrawn with the side read (runs,
       side read to a budget). The kept fence has no side read, and never
       takes a recheck while the walk list holds its connection.
     - Pipeline model of that plan, which found it as a deadlock. The
       ``emptied`` run of the fence recheck bench parks a first ack in the
       walk list ahead of the first descriptor that it passes, and passes
       on the kept fence.
   * - DR-47
     - A claimed recheck of C is taken while the walker holds C and posts a
       second walk from a stale head.
     - high
     - No change. In the ack stage a recheck of the connection that the
       walker holds ends without a walk (DR-36), in the kept fence as in
       the side read's plan.
     - Pipeline model (claim rule), ``recheck_walk`` run of the fence
       recheck bench
   * - DR-48
     - Two descriptors with one PSN on an idle block: the side read's
       64-cycle deferral of the walk recheck puts the second wake-up about
       80 cycles after the ack.
     - high
     - Withdrawn with the side read. In the kept fence the second is
       released by a recheck that takes the next free read cycle, and
       *Interface* bounds a run of n at 32 n cycles under acks. Its
       ack-to-wake-up time on an idle block has not been measured against
       the 12 cycles of the specification.
     - ``dr12`` run of the fence recheck bench (32 n limit)
   * - DR-49
     - One enqueue reader serves one descriptor per cycle with no spare, so
       every cycle in which its slots' banks are taken is lost and the map
       never empties.
     - high
     - A second reader was added in that plan, then withdrawn with the
       side read. The first form's workload gave 0.922 per cycle.
     - Workload run of the attempt (runs, side read to a budget)
   * - DR-50
     - Six PSN bits alias for 64-packet messages, so every walk recheck of
       such a connection reaches the map.
     - high
     - The stop's head slot was checked instead, then withdrawn with the
       side read.
     - Pipeline model of that plan
   * - DR-51
     - At a 200-cycle round trip about 0.3 walk rechecks per cycle outrun
       the side read's queue and the map's claims, and acks fall to 0.969
       per cycle.
     - high
     - Not fixed within that budget. Withdrawn with the side read. The kept
       fence gives 31 of 32 cycles to acks at any round trip.
     - Not covered. The workload runs at a 48-cycle round trip.
   * - DR-52
     - Several sources of the side read may set the map in one cycle over
       one set port.
     - medium
     - Ordered in that plan, then withdrawn with the side read.
     - Pipeline model of that plan
   * - DR-53
     - A claimed first enqueue yields to walker stops on its bank, so its
       wait has no bound while stops keep coming.
     - medium
     - No change. It is the case of DR-28, and applies to the kept fence.
     - Starvation run
   * - DR-54
     - The side read's budget counted too few flops and no data selects.
     - medium
     - Recounted at 1,900 cells. Synthesis gave 2,189 and 2,558 cells
       more than the kept fence, over the budget of 2,000.
     - Synthesis (runs, side read to a budget)
   * - DR-55
     - The side read loads the table's read data nets, which start the ack
       stage's worst path, twice per captured bit.
     - medium
     - Withdrawn with the side read, whose placement read -59.4 ps at best.
     - Placement run of the attempt
   * - DR-56
     - The distance for an empty list, an unused list and a first ack, and
       whether an equal PSN counts as passed, were not stated in the side
       read's plan.
     - low
     - Stated in that plan. For the kept fence *Specification* (Fence unit)
       and *Interface* give them.
     - Pipeline model
   * - DR-57
     - The side rows pass several levels of issue logic before the
       register files' address pins.
     - low
     - Withdrawn with the side read.
     - Placement run of the attempt
   * - DR-58
     - The slot after the head had no rule for when it is valid, so a
       prefetch could read a slot left from another list after a reset, a
       close or a stop that moved the head.
     - high
     - The record carries a known bit. Initialisation, a close and a first
       enqueue clear it, and only a stop on a row that the walk read or
       prefetched sets it (*Specification*, Walker).
     - Testbench runs, no directed case
   * - DR-59
     - A prefetched row could be stale: the reserved tail, a row still in
       the write buffer, or a slot filled after the prefetch.
     - high
     - No prefetch of the walk's tail, which enqueues keep current, nor of
       a slot with a row in the write buffer or pushed in that cycle. Any
       other slot holds a pending descriptor that only this walk releases.
     - Testbench runs, no directed case
   * - DR-60
     - The pass test on the prefetched row must use the PSN at the time of
       use, after in-place updates and a forwarded ack.
     - medium
     - The test runs in the walk's first data cycle with the walker's PSN,
       and a claim turns the stop off.
     - RTL read
   * - DR-61
     - One prefetch a cycle, behind the write buffer and the walker, leaves
       no spare rate against one walk a cycle, so acks stay short of one
       per cycle.
     - high
     - The prefetch goes ahead of the write buffer's drain unless the
       buffer is full and serves only walks that read, the oldest first
       from the walk after the head, never in the head walk's bank. A row that returns in its walk's start
       cycle goes to the walker at once. With acks in the order of their
       descriptors a lost read is made up in recheck cycles, and acks run
       at 31 in 32 cycles. For acks in other orders see DR-66.
     - Pending walks run of the testbench
   * - DR-62
     - The recheck rule for a walk that releases an entry with its own PSN
       and then stops on a prefetched row was not stated.
     - low
     - Unchanged: such a walk still posts a recheck.
     - RTL read
   * - DR-63
     - The ack flush revision must take the prefetched row as passed, or a
       flush walk stops early.
     - medium
     - The flush flag forces the prefetched row passed, and the flush stop
       leaves the slot after the head unknown. The revision's patch count
       is measured in its sign-off.
     - Revision testbench runs
   * - DR-64
     - The pipeline model and the directed tests do not cover the prefetch.
     - medium
     - Open. The model lists the prefetch as left out.
     - None
   * - DR-65
     - Field widths and costs of the change were not stated.
     - low
     - The record is 54 of 64 bits and each walk list entry gains 34 bits
       and two flags (*Specification*, Walker).
     - Synthesis report
   * - DR-66
     - With acks in another order than their descriptors, a waiting walk's
       row shares a bank with the head walk's head about one time in four,
       so reads are lost and walks take a second cycle. Worked with 32
       connections and random ack orders, the rate falls well below 31 in
       32.
     - high
     - Three prefetch reads a cycle, one of them from the ack stage as the
       walk is posted, none in the head walk's bank. A walk updated in place
       has the row after its prefetched one fetched too, asked for by the
       updating ack and read at the start if still missing, so a walk of
       two signals also ends without a read of its own. The yield keeps the
       slot after its head (*Specification*, Walker).
     - Reordered acks run, seeds 1 to 4
   * - DR-67
     - A prefetch chosen in one cycle and read in the next could return
       into a walk list entry that a new walk took in between.
     - medium
     - Not in the kept form, which reads the row in the cycle of the
       choice. A push clears the entry's prefetch flags ahead of a
       returning row.
     - RTL read
   * - DR-68
     - Taking the banks in turn at allocation puts every list of a
       round-robin intake in one bank, so a long walk keeps that bank read
       and the intake stalls behind its buffered writes.
     - medium
     - Not in the kept form, which keeps the lowest free slot.
     - RTL read
   * - DR-69
     - Two connections whose lists lie in one queue bank, acknowledged in
       turn, need two reads of that bank per walk, and a bank gives one a
       cycle, so acks fall to one in two cycles whatever the prefetch does.
       A random-bank estimate without the stage read's timing gave 0.953.
     - high
     - Open for lists in one bank, which the lowest-first allocation makes
       likely under a round-robin intake. *Interface* states the limit. The
       random-bank estimate is not borne out by the reordered acks run,
       which keeps 31 in 32 with random orders.
     - Reordered acks run, seeds 1 to 4
   * - DR-70
     - A read of the row after a passed prefetched row, in the walk's
       start cycle, could read the reserved tail and stop on a stale row.
     - high
     - Not in the kept form. That read, like every prefetch read, is made
       only when its slot is not the walk list entry's tail, and without
       the row the walk reads on and stops at the tail as before. The plan
       now says so.
     - RTL read
   * - DR-71
     - With the write buffer full, a drain could take the bank of the ack
       stage's read and write the slot it read, so a stale row would be
       kept.
     - high
     - Not in the kept form. While the buffer is full no prefetch read
       takes a bank that a buffered row waits for, and otherwise the read
       goes ahead of the drain. The plan now says so.
     - RTL read
   * - DR-72
     - The pipeline model does not cover the prefetch reads, the second
       prefetched row or the start-cycle read.
     - medium
     - Open, as DR-64. The model's list of what it leaves out now names
       them.
     - None

A review of the revised plan added DR-17 to DR-24. A review of the fence's
read-port claims, close rules and SRAM clocking added DR-25 to DR-33. A
review of the table write registers and the side read for rechecks added
DR-34 to DR-45, and a review of the side read designed to a budget
(the fourth attempt on the rates) DR-46 to DR-57. A review of the walker's
prefetch of the row after the head added DR-58 to DR-65, a review of
its order of service and of bank rotation at allocation DR-66 to DR-68, and
a review of the three prefetch reads and the second prefetched row DR-69
to DR-72. The first review also
recomputed, and found sound, the macro area
(29,213 um\ :sup:`2`) and power (90 mW), the 330 x 220 um core at 55%, the
lane port schedule and operation order, the one-to-one lane hash, row
widths, the 256-cycle initialisation, the credit loop, the SRAM-to-SRAM stage
budget at the slow corner (about 465 ps of logic), the west, north and east
port paths, the 10-cycle path from ack to wake-up, the pins per edge and
the ECO 2 estimate. IR drop was not judged, because the plan gave no bump
pitch. *Integration notes* now state the pitch that the analysis assumes.
