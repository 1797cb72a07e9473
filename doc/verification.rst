Verification
============

The testbench drives the engine only at its ports and judges it against the
*Interface* note. Its top is ``signal_wait_engine_tb`` in ``tb/``, and it
instantiates the design once, as ``dut``, with its default ``LANES`` = 4.

Testbench
---------

The bench is made of a few parts, each in its own file:

- A transport model holds the credit count, starts with none at every core
  reset, and sends acks only with a credit. Acks are scheduled a chosen
  number of cycles after the descriptors that they pass, or held back for a
  test to release. A test can also send one ack at once without a credit.
- Sources for descriptors and wait requests hold valid and data until the
  transfer, with optional idle cycles. Receivers on the two east ports are
  always ready, randomly ready, or stalled for long stretches.
- A register driver performs four-phase accesses on ``cfg_clk`` and can
  abandon one when the register port is reset.
- A reference model, written from the *Interface* note, keeps each
  connection's ack seen bit, acknowledged PSN and list of descriptors, each
  index's history of words, and every wait request.
- One monitor samples every port at each rising edge of ``core_clk`` and
  feeds the reference model in a fixed order: east transfers first, then
  acks, descriptors and wait requests.

Every run starts with both resets low and judges no output before the core
reset has taken effect, because netlist runs start from random states. The
bench draws its own random numbers from ``+seed=N`` (default 1), so a run
repeats from any start state. The port models draw from a generator of
their own. Runs with random traffic can still take another path in the
four-state simulator than in Verilator, because the two order the bench's
processes of one clock edge differently. A watchdog ends every run after a
fixed number of cycles, and the last line is ``BENCH PASS`` or
``BENCH FAIL``.

Checks
------

The reference model does not predict the order of events that the
*Interface* note leaves free. It checks instead that every output is one
that the rules allow, and that nothing the rules require is missing.

- A write-through must match the oldest unwritten descriptor of some
  connection for that index, with the value of a set or of an add to the
  previous word. That descriptor, and every one ahead of it on its
  connection, must already be passed. Operands are drawn so that at most one
  candidate can give the value.
- A wake-up must carry the tag of a waiting request and its index. Its word
  must be one that was written through at an earlier edge and not before the
  wait was accepted. For status 0 the word must meet the condition, for
  status 1 it must not, and status 2 is given exactly to condition codes 6
  and 7.
- A rejection needs at least 12 unanswered waits in the lane and 4 on the
  bucket.
- Whenever the bench has seen the lanes idle, every unanswered wait has been
  checked against its word. From then on every later word that meets it must
  wake it, and the wake-up must carry the first such word.
- Each settled point checks that every passed descriptor was written
  through, every wait met by its index's word was answered, and the
  transport holds all 8 credits.
- At settled points ``STATUS`` must reach 0x1F within forty reads. The
  bench then compares ``FREE_SLOTS``, ``DROPPED_ACKS`` and every lane's
  ``SIGNALS``, ``WAITS``, ``WAKES`` and ``REJECTS`` with the model's counts.
- An ack sent without a credit while all 8 credits are out must be dropped.
  The model does not apply it, and ``DROPPED_ACKS`` must count it.

The monitor also checks the port rules that need no model:

- ``wake_valid`` and ``word_valid`` hold their data and status until the
  transfer, zero bits stay zero, and no control output is unknown once the
  core reset has acted.
- A reset takes effect at the third rising edge after its input falls. From
  then on ``signal_ready``, ``wait_ready``, ``credit_return``, ``wake_valid``
  and ``word_valid`` stay low until at least 256 edges after the input rises,
  and the readies and the first of 8 consecutive credits come no later than
  264 edges after it. ``csr_ack`` stays low while the register port is in
  reset.
- ``scan_out`` is zero while ``test_mode`` is low.

Credits
-------

A credit carries no name, so the bench cannot tell which ack it returns.
It keeps a deadline for every ack whose credit is out, and gives each
credit to the outstanding ack with the earliest deadline. If any pairing
meets every deadline, this one does. The deadlines follow *Interface*
(Credits on the west edge):

- In the latency, directed and model-case runs, an ack that finds the block
  idle must get its credit at exactly the fourth edge after the edge that
  sampled it. Idle means that no other credit is out, that no valid and no
  credit was high in the 16 edges before the ack, that both east ports are
  ready and that no close is in progress.
- Elsewhere, while both east ports are ready, a credit must come back within
  64 cycles of its ack.
- In the long walk part of the review run, and in the walker share and busy
  recheck runs, the limit grows by two cycles for each signal that walks
  posted before the ack still have to release. The bench counts, at the edge
  that samples the ack, the descriptors that the reference model holds as
  passed and not yet written through.
- From the first edge at which an east port is not ready, the block may keep
  every credit that is out, and those of later acks. They are all due within
  64 cycles of the first edge at which both ports are ready again and all
  traffic, acks included, has stopped, because the block may still be
  draining what the stall held back.
- A credit with no ack outstanding, or a ninth credit in the transport, is an
  error. Every settled point waits for all 8 credits, and the end of a run
  finds them all back.

Each run prints how many credits were checked in each way and the longest
wait seen.

Runs
----

The sign-off bench check runs the list below, with ``+period_ns=0.8`` added
to each. ``make bench-verilator`` builds and runs the same list with
Verilator, and ``make bench-sim`` runs it in the four-state simulator (see
``tools/``).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Rules and findings
   * - ``+test=workload``
     - A steady window of 8,192 cycles in which descriptors, acks and wait
       requests are offered every cycle, spread evenly as *Interface*
       defines it. Put k and wait request k go to lane k mod 4, each put has
       one ack, 48 cycles after its descriptor, so releases visit the lanes
       in turn. A quarter of the waits are never met and fill the buckets
       evenly, which keeps wake-ups near 0.75 per cycle. The first 512 puts
       open the connections in turn, and later puts draw from all 512. A
       first descriptor takes two intake cycles, and the intake stays slow
       for a few cycles after the last one. The window therefore opens once
       every connection is open and the north port has then taken a
       descriptor at each of 60 consecutive edges (the ack's head start and the 12
       cycles from ack to wake-up), so that no ack or write-through of the
       slow stretch falls inside it. If no such run comes within 1,024
       cycles of the last first descriptor, the window opens then. Three
       phases follow: acks on connection 0 and descriptors on connection 2
       every cycle and the reverse (ack records in one table bank),
       one-packet puts on eight connections in which each ack passes one
       signal with more pending, both in lane rotation, and a phase with
       indices drawn at random over all connections. The east ports are
       always ready. Prints the figures below, the other phases' rates, the
       edge at which the window opened, and the steady window's start and
       end in ns for the power analysis.
     - *Interface* (Throughput and latency, Credits on the west edge), DR-1,
       DR-2 and DR-14
   * - ``+test=latency``
     - 24 isolated acks, each releasing one signal whose waiter sleeps in
       its bucket, over all lanes, with and without an earlier ack on the
       connection. Fails above 12 cycles. All 36 acks find the block idle,
       so each credit must come at the fourth edge.
     - *Interface* (Throughput and latency, Credits on the west edge)
   * - ``+test=resets``
     - Core reset alone in mid-traffic with PSNs above 0x800000, with a
       register read, a descriptor, a wait and an ack offered in reset and
       in the first cycle after it. First acks load without comparison.
       Register port reset alone in mid-traffic at eight points of an
       access, then a request in its first cycle. Core reset at eight points
       of a register read.
     - *Interface* (Resets), DR-6 and DR-8
   * - ``+test=limits``
     - Queue at capacity on three connections, with waits still served and
       nothing lost. Bucket ways, overflow store and rejection, waiters of
       two indices in one bucket, invalid condition codes. PSN wrap, the
       half-range case, stale, duplicate and reordered acks. Acks at full
       rate while a close is carried out.
     - *Interface* (Queue slots and the close command, PSN arithmetic,
       Signals and waits)
   * - ``+test=stalls``
     - A signal that meets 12 waiters and 16 further signals while the wake
       port is held. Wake-ups, immediate ones included, held behind the
       write-throughs of their words while the word port is held. Both east
       ports held while acks on 256 connections each release a signal, until
       the block keeps all 8 credits, then an ack without a credit, which
       must be dropped and counted. Random traffic with both east ports
       stalled for up to 1,500 cycles.
     - *Interface* (East port order, Credits on the west edge), DR-4 and
       DR-13
   * - ``+test=registers``
     - Identifier, reset values, reserved and unmapped addresses, writes to
       read-only registers, exact counts after traffic, counter reads and a
       clear during traffic, close accepted, refused and of a connection
       never used. Then every counter of every lane, spills included, is
       made nonzero and cleared by a write of its own. It must read zero,
       and the counter whose address differs in bit 0 must keep its count.
     - *Interface* (Registers)
   * - ``+test=directed``
     - Review findings as directed sequences: one-packet puts, one busy
       connection, an ack and a descriptor of one connection at every offset
       from -3 to 3 cycles in four list states, one ack releasing 16 signals
       to one index, waits to a stalled lane every cycle, acks and
       descriptors in one table bank, acks on emptied lists, equal PSNs with
       the connection going idle, and a wake-up held behind its
       write-through. Acks into the idle block get their credits at the
       fourth edge.

       Then six port-level sequences. Overflow conditions: in every lane four
       waiters of the sibling index (i ^ 0x401) fill one bucket, and in six
       rounds eight waiters of one condition code (EQ, NE, GT, GE, LT, LE)
       fill the overflow store with a compare value of 0x2 in every nibble;
       words that differ from it in one nibble only, from the low nibble to
       the high one, must leave them asleep, and the next word that meets
       them must wake each with that word. Six more rounds do the same with
       four waiters in the ways of an empty bucket. Arbiter idle: while a
       wake-up, then a write-through, is held at the east edge, ``STATUS``
       reads bit 4 clear. Busy fence: in four rounds, twelve connections of
       one table bank get their acks back to back while the write-through
       port is held, so walks queue, and meanwhile further descriptors of the
       same connections and first descriptors of other connections of that
       bank arrive; every passed descriptor must then be released. Successive
       acks: acks of one connection in successive cycles, later and stale
       ones mixed, first short of a pending head 40 PSNs ahead and then on an
       emptied list, where a descriptor beyond every PSN of the series but
       its latest must be released on arrival. Acks beside a walk: in 16
       rounds one ack releases 24 signals of one connection, and during that
       walk an ack on another connection of the same table bank stops short
       of its pending head and a descriptor of that connection follows, each
       a cycle later from round to round. An ack from 0x7FFFF0 behind must
       then be stale and release nothing. Test mode: with ``scan_en`` low and
       ``test_mode`` high, the register port and a put with its ack work as
       in functional mode.
     - DR-1 to DR-3, DR-5, DR-7 and DR-12 to DR-15; *Interface* (Signals
       and waits, Codes, Registers, Ordering, PSN arithmetic, Requests
       that meet, Resets)
   * - ``+test=model_cases``
     - The counterexamples of the message and pipeline models, typed in as
       directed sequences.

       Wake stamp wrap: two wake-ups of lane 0 held at the wake port while
       300 adds to their index are written through.

       Fence pipeline counterexamples, one per removed pipeline rule. Each
       runs at the listed edges after a start edge into the idle block with
       all credits back, on a fresh connection pair of table bank 0 (the
       model's 4 and 8 become 8n+12 and 8n+16) and its own signal index;
       ``A c:psn`` is an ack, ``D c:psn`` a descriptor (the first a set, the
       rest adds), ``stop`` no input until the ports show the block idle.
       The reference model checks that each descriptor is written through
       once, in order, only once passed, and that nothing passed is left;
       a closing ack then releases what is pending and the word must hold
       the set plus the adds.

       #. 0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 2 A8:7fffff; 3 A8:800001.
       #. 0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 D4:fffffb A4:fffffb.
       #. 0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 4 A4:fffffa.
       #. 1 D4:fffffa A4:fffff9; 2 A4:fffffa; 3 A8:7ffffd; 6 D4:fffffa.
       #. 0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 A4:fffffa; 6 A8:7ffffe;
          8 D4:fffffa.
       #. 0 A4:fffff9; 2 A4:fffffa; 3 D4:fffffb; stop; 9 A4:fffffb;
          10 A8:7ffffd.
       #. 0 A4:fffffa; 1 D4:fffffa; stop; 9 D4:fffffb A4:fffffb;
          10 A8:7ffffd. The block is idle at edge 17, so the steps after
          the stop come 8 edges later.
       #. 0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 D4:fffffa A4:fffffa.
       #. 0 A4:fffff9; 1 D4:fffffa.
       #. ``word_ready`` low: 1 D4:fffffa; 3 A4:fffffa; 6 D4:fffffa;
          7 D4:fffffb A4:fffffb.
       #. ``word_ready`` low: 0 A4:fffff9; 1 D4:fffffa A8:7ffffd;
          5 A4:fffffa; 8 D4:fffffa; 9 D4:fffffb A4:fffffb.
       #. 0 A4:fffffa; 1 D4:fffffa.
       #. 0 A8:7ffffd; 1 D4:fffffa A4:fffff9; 6 A8:7ffffe; 7 A8:7fffff.
       #. 1 D4:fffffa A4:fffff9; 4 A4:fffffa.
       #. 1 D4:fffffa; 3 A4:fffff9; 4 A4:fffffa; 5 D4:fffffb A4:fffffb.
       #. 0 A4:fffff9; 1 D4:fffffa; stop; 7 A4:fffffa.
       #. 0 A4:fffff9; 1 D4:fffffa A8:7ffffd; 5 close 8. The CLOSE write
          crosses from ``cfg_clk``, so the sequence runs 28 times with the
          write started 0 to 27 edges before edge 5, which takes in every
          landing edge that the clock phase allows.
     - *Specification* (Model checking)
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Three phases of random traffic with drawn settings: connections in
       use, ack delays, equal PSNs, coalesced, stale and repeated acks,
       invalid and random conditions, reserved bits set, idle cycles and
       east stalls. Counters are read during traffic, and idle connections
       are closed between phases.
     - All of the above
   * - ``+test=starvation``
     - Ack stream: acks at one per cycle for 600 cycles on connections that
       are never in use, first of table bank 1 and then of bank 0. During
       each stream a descriptor that is already passed arrives on bank 0,
       first on an emptied list 100 cycles after its ack and then on a
       connection never used. Each must be written through within 100
       cycles of being taken, while the stream still runs. Stalled walk:
       with ``word_ready`` held low, one ack releases 64 signals to lane 0
       and the walk stops for want of room. A close of an idle connection
       must then be acknowledged within 8 ``cfg_clk`` cycles, and 40 acks on
       other connections must all be sent within 300 cycles.
     - *Interface* (Credits on the west edge, Register handshake, Ordering,
       Queue slots and the close command)
   * - ``+test=review``
     - Four parts, each also run alone under its own name, with a core reset
       between them.

       Bank acks (``+test=bank_acks``): one ack per cycle on connections 0,
       4, 8 and 12 in turn, then on all 128 connections of table bank 0,
       each releasing one signal while descriptors keep the lists full. Acks
       must run at 31/32 per cycle or more, and every signal is written
       through once and in order.

       Close in the update cycle (``+test=close_update``): a close of C is
       placed from 3 cycles before to 4 after the update cycle of an ack of
       C, with descriptors pending and on an emptied list. A stream of acks
       on an unused connection runs through each close, and the two credits
       that the close holds back give the cycle of its table read.

       Close beside a walk (``+test=close_bank``): a close of C, whose list
       is empty, while the walker releases 12 signals of W in the same table
       bank and then stops on an unpassed descriptor (stop variant) or at
       the tail (tail variant). The close's table read is placed 10 to 17
       cycles after the ack of W. Because the walker issues no read in the
       close's read and update cycles, the releases due from then on come
       two cycles late, and the count of late releases against a round
       without a close shows the round in which the stop would fall in the
       update cycle. The run fails if no round reaches it. C is then
       reopened with a descriptor at or before its old acknowledged PSN,
       which must stay pending for 100 cycles until a new ack of C passes
       it, and ``FREE_SLOTS`` must move as the model's count after every
       step.

       Long walk (``+test=long_walk``): one ack passes 400 descriptors of
       one index in lane 0, and 16 acks that each release one signal in the
       other lanes follow it. Credits are checked against the limit that
       grows with the releases ahead (see Credits).
     - DR-26, DR-27, DR-30, DR-34, DR-39, DR-41 and DR-42; *Interface*
       (Credits on the west edge, Queue slots and the close command)
   * - ``+test=walker_share``, in the starvation run
     - Connection 70 holds three set descriptors of PSN 0x5A00, one in each
       of lanes 0 to 2, with no ack. Connection 440 then offers 1,500 pairs,
       each a descriptor (PSN Q + 2k, add) and in the same cycle an ack of
       Q + 2k + 1 that passes it, in 3 of every 4 cycles. About 100 cycles
       into the stream one ack of 70 at 0x5A01 passes the three. Each must
       be written through within 96 cycles of the edge that samples that
       ack, plus two cycles for each signal that earlier acks had passed and
       that was not yet written through at that edge, which the bench counts
       from the reference model. The round is repeated with the two
       connections swapped, at 9 in 10, 19 in 20 and 1 in 2 cycles, each
       from a core reset. In a last round the ack of 70 is at 0x5A00 behind
       a stream on 440 at 1 in 2, so the three leave one recheck at a time
       and the last must come within 96 cycles (32 n). Every round prints
       each latency with its limit and the stream's rates, and fails if
       fewer than half of the stream's acks arrive in the 64 cycles after
       the target's ack, because the case is then not reached.
     - *Interface* (Releases, Throughput and latency, Credits on the west
       edge)
   * - ``+test=busy_recheck``, in the starvation run
     - Connection 440 holds three descriptors of one PSN with no ack while
       connection 70 offers the pairs above every other cycle, and in a
       second round every third cycle. An ack of 440 at that PSN comes 100
       cycles into the stream, and the last of the three must be written
       through within 96 cycles of it.
     - DR-43; *Interface* (Throughput and latency)
   * - ``+test=init_acks``, in the resets run
     - Three core resets with ``core_rst_n`` low for 3 cycles. In each, one
       ack (connection 77, PSN 0x000900) is presented without a credit at
       the 3rd edge after ``core_rst_n`` rises, at the 100th, or at the last
       edge before the readies rise (the 259th, from the 260 edges that the
       first reset of the run takes). Once the 8 credits have come the
       transport must still hold 8, and a set descriptor (77, PSN 0x000800,
       index 5, 0x55) must stay pending for 100 cycles. The first ack of 77
       must then release it.
     - *Interface* (Credits on the west edge, Core reset alone)
   * - ``+test=close_register_reset``, in the registers run
     - Connection 321 holds 48 adds of PSN 0x10 to 0x3F to lane 0. With
       ``word_ready`` low an ack (321, 0x40) stalls their walk, and 60
       cycles later a write of 321 to ``CLOSE`` waits behind it. 200 cycles
       later the register port is reset for 3 ``cfg_clk`` cycles, a request
       is raised in the first cycle after the reset, and ``word_ready`` rises
       300 cycles after that. In the first round the request is a read of
       ``ID``, which must return 0x53570100, and in the second a clearing
       write to lane 2's ``WAITS`` (which reads 10), which must take effect.
       Its ``csr_ack`` must rise after ``word_ready``, and the abandoned
       close must then have been carried out (``CLOSE_STATUS`` 0).
     - *Interface* (Register port reset alone, Queue slots and the close
       command)

The starvation run failed with six errors on the fence RTL before commit
6d39552, which gives waiting rechecks, first enqueues and closes their
cycles on the table's read port. Since that commit ``make bench-verilator``
passed all eleven runs in 28 s (run of 19:01, the RTL and testbench of commit dde7b90).

With the review run added and the fence RTL of commit 0a5ce0e, which holds
table writes in write registers, all twelve runs pass in
``make bench-verilator`` (41 to 43 s with other jobs loading the machine,
runs of 01:37 and 01:50). The sign-off bench check of the whole run of
2026-12-22 02:08 passes all twelve on the RTL, and its gate-level check
passes them on the netlists.

The sign-off command allows twelve runs, so the walker share and busy
recheck parts follow the starvation run's own, the init acks part the
resets run's and the close register reset part the registers run's, each
after a core reset, and each part also runs alone under its name. Run
alone, the four parts fail on the RTL of commit 79634b0, with the twelve
runs still passing in ``make bench-verilator`` (59 s for the sixteen). The
figures below are from that run.

- Walker share: every target signal misses its limit of 104 to 114 cycles
  and is written through only when the stream ends, 1,906 to 1,908 cycles
  after its ack at 3 in 4, 1,566 to 1,568 at 9 in 10, 1,468 to 1,470 at
  19 in 20 and 2,908 to 2,910 at 1 in 2, with either connection as the
  target. The equal PSNs come 2,908 to 2,917 cycles after the ack, against
  96. The streams ran at 0.751, 0.901, 0.951 and 0.501 acks and
  write-throughs per cycle.
- Busy recheck: the last of the three comes 2,917 cycles after the ack at
  1 in 2 and 4,417 at 1 in 3, against 96. The first of the three is nearly
  as late (2,908 and 4,408 cycles).
- Init acks: at each of the three edges the ack is taken. The transport
  ends up with 9 credits, a credit comes with no ack outstanding, and the
  descriptor is written through with no ack after initialisation.
- Close register reset: ``ID`` reads 0x00000000, and ``WAITS`` still reads
  10 after the clearing write. In both rounds ``csr_ack`` rises 108 cycles
  after ``word_ready``.

The pending walks run (``+test=pending_walks``) stands outside the twelve
and runs among our own checks, ``make pending-walks`` on the base and
``make pending-walks-NAME`` on each revision's patched copy. Sixteen
connections send descriptors in turn, with PSNs two apart, and each ack
passes only its connection's oldest descriptor, so every walk releases one
signal and then meets a pending descriptor. Descriptors run 20 to 24 ahead
of the acks in the first variant, and 8 to 24 ahead with a 30-cycle stall
of ``word_ready`` in the second, with wait requests beside them. Over a
window of 4,000 cycles acks and write-throughs must reach 31 in 32 cycles,
and every descriptor must be written through once.

The reordered acks run (``+test=reordered_acks``) follows it in both make
targets, with seeds 1 to 4. Its descriptors are those of the pending walks
run, and each ack still passes only its connection's oldest descriptor, but
the sixteen acks of each round go in an order drawn from the seed. An ack
goes only once its connection's descriptor of the next round has been
taken, so each walk still meets a pending descriptor, and descriptors run 20
to 40 ahead of the acks. A connection's next ack can therefore come while
its last walk still waits, and that walk then releases two signals. A
descriptor's index follows its place in the ack order of its round, so the
releases still visit the lanes in turn. In the second form, after a core
reset, a round's order is drawn again until every connection's acks of two
consecutive rounds are at least 8 acks apart. Each form must keep 31 acks
and write-throughs in 32 cycles over a 4,000-cycle window, in which every
ack must find its connection's next descriptor pending and some acks must
come out of descriptor order. The end checks are those of the pending walks
run. Between 93% and 95% of the acks come out of descriptor order, and in
no cycle of the window does the transport hold a credit with no ack ready.

Both runs sit at the ceiling that the rechecks' claims leave, one claim
every 33 cycles, which gives 3,879 acks in 4,000 cycles against 3,875 for
31 in 32. Figures of the last run are in the README.

Coverage and mutants
--------------------

The sign-off command measures both on the RTL over the listed runs
together. Coverage must reach 90% of lines and of branches. Of the mutants,
26 of 30 drawn over all modules and 14 of 20 drawn from control logic must
be caught. The figures below come from these commands, each run with its
own output folder:

- ``signoff run signoff/signal_wait_engine.toml --only coverage -j 4``
- ``signoff run signoff/signal_wait_engine.toml --only mutants -j 4``
- ``signoff run signoff/signal_wait_engine.toml --only mutants --seed 2 -j 4``,
  a second draw that we ran only to look for gaps in the bench

We ran them on the bench as it was, after adding the successive-ack and
walk sequences of the directed run, and after adding the bucket rounds of
the directed run and the single clears of the registers run.

===========================  ===================  ==================  ==================
Figure                       First bench          Walk sequences      Final bench
===========================  ===================  ==================  ==================
Lines                        98.98% (966 of 976)  100% (976 of 976)   100% (976 of 976)
Branches                     99.50% (396 of 398)  100% (398 of 398)   100% (398 of 398)
Mutants, all                 27 of 30             28 of 30            28 of 30
Mutants, control             19 of 20             19 of 20            19 of 20
Mutants, all, seed 2         not run              26 of 30            28 of 30
Mutants, control, seed 2     not run              19 of 20            19 of 20
===========================  ===================  ==================  ==================

The whole run of 2026-12-22 02:08, on the fence RTL of commit 0a5ce0e and
the twelve runs, measured 100% of lines and branches and caught 28 of 30
mutants (20 of 20 in control logic).

The whole run of 2026-12-23 23:03 (commit de183bc), with the twelve runs
that hold the four new parts, measured 100% of lines and branches and
caught 28 of 30 mutants and 19 of 20 in control logic. The control
survivor holds the first enqueue's wait count at 31 in its claim, which
only makes that claim come early, and no run checks the spacing of such
claims.

No coverage exclusion is needed. The figures above predate the starvation
run and the fence fix. With both, the sign-off coverage check passed again
and the mutants check held both bars (function check of 19:11 on commit
dde7b90).

On the first bench, two places in ``fence_unit`` were never reached, and
both need acks of one connection in successive cycles. One is the forward
of an ack's table write to the next ack when the list's head lies ahead of
both. The other is an ack that updates a waiting walk of an emptied list in
the cycle in which that walk leaves the list as a plain write. The
successive-ack sequence reaches both.

The walk sequence catches mutant 1 of the first draw, which let walk-list
entry 4 reload its ack seen bit whenever an enqueue touched its connection.
With no ack in the ack stage in that cycle the bit was cleared, and the
entry then wrote the cleared bit to the table. A stale ack from almost half
the range behind was then taken as a first ack and released a descriptor
before it was passed.

The second draw showed two gaps, and the final bench closes both.

- Mutant 9 of that draw inverts one term of a nibble compare of bucket way
  0 in lane 0. The bench had swept words one nibble apart only past
  waiters in the overflow store, and random words differ in their high
  nibbles, so no waiter in a way was ever tested on a low nibble. The
  bucket rounds now do that sweep for the ways.
- Mutant 26 of that draw moves the clear of lane 2's ``SPILLS`` to the
  address of its ``WAKES``. The bench cleared counters only all together
  and never read ``SPILLS`` after a clear. The single clears now catch it.

Revision tests
--------------

Each ECO revision patches the bench along with the RTL (``eco/NAME/tb.patch``)
and lists its own runs in ``eco/NAME/runs.txt``. A run there that begins with
a base run's plusargs takes that run's place in the revision's design
description, so the revision keeps the base's number of runs: the base test
runs first, then a core reset, then the revision's part named by ``+also``. The
sign-off bench check runs them on the patched RTL in Verilator, and its
gate-level check runs them again on the revision's synthesized and routed
netlists where the revision is laid out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What the revision's part checks
   * - ECO 1, ``+test=directed +also=flush``
     - A flush of pending signals of several PSNs, the flush ack's PSN applied
       as for any ack, flushes of empty lists, a flush followed by a normal ack
       of the same connection in the next cycle and the reverse, two flush acks
       in a row, ``FLUSH_STATUS`` while a flush is held at the east port
       (forty flushed signals to one lane with ``word_ready`` low), an ack
       behind the flush that keeps its credit, a descriptor accepted after the
       flush ack that is not flushed, a flush ack without a credit that is
       dropped, a register port reset and a core reset during a flush.
   * - ECO 1, ``+test=stalls +also=flush_traffic``
     - Connections 200 to 203 flushed while random traffic runs on connections
       0 to 63. The monitor's flush rules: no ack behind a flush ack is taken
       before the flush ends, a flushed signal leaves its word as it was with
       status 2 and wakes nobody, and only descriptors accepted before the
       flush started may be flushed.
   * - ECO 1, ``+test=registers +also=flush_close``
     - A flush ack and a close of the same connection. A close acknowledged
       before the flush ack is sampled goes first, refused on a pending list
       and accepted on an emptied one. A close written after
       ``FLUSH_STATUS`` has read 1 waits for the flush and then succeeds, or
       is refused when a descriptor was queued after the flush. The flush ack
       is swept from three cycles before to three after the cycle whose ack
       the close's table read displaces, on pending and emptied lists: a
       close that starts in the flush's head cycle goes first, and one
       decided in that cycle waits. A descriptor at the flush ack's PSN shows
       the order, and every round checks ``FREE_SLOTS``, the credits and
       that each signal is flushed exactly once.
   * - ECO 1, ``+test=latency +also=flush_wait``
     - Waits on the flushed signals' indices during a flush. With forty
       flushed signals held at the east port, waits are taken while
       ``FLUSH_STATUS`` reads 1, a met wait carries the old word with status
       0, and waits in the other lanes are answered while the flush is held.
       With the flush flowing, waits land between its first and last
       write-through. Waiters that the flushed operands would have met stay
       asleep, and a later normal signal wakes them.
   * - ECO 1, ``+test=resets +also=flush_init_acks``
     - The three resets of the init acks run with a flush ack presented in
       initialisation. It must be ignored as any ack is, with no ninth
       credit and no PSN loaded, and the descriptor waits for the first ack.
   * - ECO 1, ``+test=review +also=flush_close_register_reset``
     - The two rounds of the close register reset run with a flush ack
       (321, 0x05) in place of the ack, so the 48 flushed signals fill the
       release path and the close waits for the flush.
   * - ECO 2, ``+test=registers +also=spill_flags``
     - A spill in each lane, one at a time; write-one-to-clear; ``SPILLS`` and
       the flags cleared apart; writes of ones to the neighbours of
       ``SPILL_FLAGS``; a full overflow store that rejects and sets no flag;
       stores emptied and spilled again; spills among traffic, where the
       flags must follow ``SPILLS``.
   * - ECO 2, ``+test=directed +also=spill_race``
     - For each lane, a clearing write swept over the cycles around a spill.
       A clear of ``SPILLS`` in the spill's cycle leaves the counter at 1, and
       the flag must stay set in exactly those trials.
   * - ECO 2, ``+test=resets +also=spill_resets``
     - A core reset alone in mid-traffic with a read requested in reset, a
       read in the first cycle after a core reset, a register port reset alone
       with descriptors and acks running, and clearing writes abandoned by a
       register port reset.

Mutants of each revision's changed logic are patches on the revision's RTL
in ``tests/cases/eco_mutants/NAME/``. ``make eco-mutants-NAME`` applies each
to a copy of the patched sources, builds the bench and runs the revision's
runs. A mutant that no run fails survives and fails the target, and one
that does not build stops it.

==================================== ===========================================
Mutant                               Change
==================================== ===========================================
ECO 1 ``add_of_zero_removed``        a flushed signal keeps its operand, so it
                                     is applied to the word
ECO 1 ``drain_skipped``              the flush walk starts without waiting for
                                     the signal path to be quiet
ECO 1 ``flush_status_zero``          a flushed signal's write-through carries
                                     the status of a set in place of 2
ECO 1 ``intake_hold_removed``        the intake queues descriptors during a flush
ECO 1 ``set_kept_as_set``            a flushed set stays a set, which writes
                                     its zeroed operand to the word
ECO 1 ``status_read_zero``           ``FLUSH_STATUS`` always reads zero
ECO 1 ``walker_override_disabled``   the walker keeps its PSN compares under
                                     the flush flag
ECO 2 ``clear_every_flag``           a clearing write clears all four flags
ECO 2 ``clear_on_any_write``         a write to any register clears the flags
ECO 2 ``clear_over_set``             the clear wins over a spill in its cycle
ECO 2 ``kept_over_core_reset``       the flags survive a core reset
ECO 2 ``not_sticky``                 a flag follows the spill pulse alone
ECO 2 ``set_on_reject``              a rejection sets the flag as well
==================================== ===========================================

In the whole run of 2026-12-22 20:16 (commit 3e05c9e) every revision mutant
was caught: 7 of 7 for ECO 1 and 6 of 6 for ECO 2. ECO 1's checks were run
again with its four runs on commit 961bceb (22:06 to 23:33), and the seven
mutants were caught again. The sign-off's own mutant draw on each revision
passed its bars: 29 of 30 and 19 of 20 in control for ECO 1, 28 of 30 and
20 of 20 for ECO 2. Coverage was 100% of
lines and branches on both (1,041 lines and 417 branches for ECO 1, 1,020
and 412 for ECO 2). ECO 2's runs also passed on its synthesized and routed
netlists from four start states each.

The Python reference model in ``model/`` takes the revision as an option,
and its test cases in ``tests/cases/`` cover both: spill flags set per lane,
cleared by a write of ones, kept by a rejection and by a register port
reset and cleared by a core reset, and flushes of pending and empty lists,
without a credit, beside other connections and next to a normal ack, with
both PSN rules for a flush ack older than the acknowledged PSN. Each case
was seen to fail on a copy of the model broken in the way it checks. The
model has no cycles, so ``FLUSH_STATUS`` always reads 0 there.

Not tested in either revision: ``LANES`` = 2. The close sweep of
``flush_close`` was calibrated at two phases of ``cfg_clk`` only, and the
runs that answer waits during a held flush allow 200 cycles, because
*Interface* gives no bound there.

Fence recheck bench
-------------------

A second bench, ``fence_recheck_tb`` in ``tests/bench/``, drives the
fence's rechecks at the ports. It was written from *Interface* and from
*Specification* (Fence unit) without reference to the fence RTL. It reuses
the main bench's transport model, stream sources and sinks, register driver
and reference model, and its own monitor feeds the model in the same order
(write-throughs, then acks, then descriptors). ``make recheck-bench`` builds
it in Verilator with 4 threads and runs the six runs below, and
``RECHECK_BENCH_RTL`` points the build at another copy of the RTL.

Every descriptor is an add with an operand of its own, and each connection
writes one index of its own, so a signal that is released twice, out of
order or not at all shows in the model's check of that word. Ack streams
run at one ack per cycle on connections 448 to 479, which are never in use,
so that they keep the table read stage busy and post no walk. The bench
also holds the block to these limits:

- A descriptor that is passed on arrival is written through within 100
  cycles of being taken. This is the limit of the starvation run, which
  covers the 32-cycle claim of *Interface* (Credits on the west edge) for a
  recheck and for a first enqueue.
- Of n descriptors at one PSN with no later ack, each is written through
  within 32 n cycles of the ack that passes them, the bound that
  *Interface* (Throughput and latency) gives.
- A descriptor that is not passed stays pending for 100 cycles, until an
  ack passes it.
- Each credit comes back within 64 cycles of its ack, plus two cycles for
  each signal passed ahead of it.
- At the end of a run ``STATUS`` reads 0x1F, and ``FREE_SLOTS``,
  ``DROPPED_ACKS`` and every lane's ``SIGNALS`` match the model.

Where a run sweeps an ack or a descriptor over a range of cycles, it prints
the offsets at which the two actually met, so that a change of pipeline
depth cannot move the sweep off its target unseen.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``+test=dr43``
     - DR-43. A busy connection takes a descriptor and an ack every other
       cycle for 600 cycles, each ack passing one more descriptor, so an
       ack of it is in the ack stage every other cycle and each enqueue
       posts a recheck of it. A target connection with an emptied list,
       acknowledged ten PSNs ahead, gets three descriptors that are already
       passed, 180 cycles apart, and each must be written through within
       100 cycles while the stream runs on. The run fails if fewer than 40
       acks of the busy connection arrive in those 100 cycles. Eight
       rounds: busy and target in bank 0 or in two banks, the busy number
       below or above the target's, and in four rounds the busy
       connection's acks 8 PSNs ahead of its descriptors, so that its own
       rechecks need walks.
   * - ``+test=recheck_walk``
     - A recheck of C that needs a walk while an ack of C starts the walker.
       C's emptied list is acknowledged at P, descriptors at P, P + 1 and
       P + 2 follow back to back, and an ack of P + 1 is sampled from 3
       edges before the first descriptor to 14 after it. With no other
       acks, with a stream on the other three banks, and with a stream on
       C's bank. The first two must be released once each and in order,
       and the third only after its own ack.
   * - ``+test=recheck_close``
     - A recheck meeting a close of its connection. A descriptor passed on
       arrival on C's emptied list is taken at each cycle of a window
       around a close of C, from before the close is decided until after
       the descriptor's release (steps of one cycle with no other acks, of
       two under a stream on the other banks or on C's bank). A refused
       close must leave the descriptor to its recheck, and a refusal after
       the descriptor was written through fails. After a close that was
       carried out, the descriptor, or one reopening the list at or before
       the old PSN, must wait 100 cycles for a new ack. Each sweep must
       reach a refusal, and ``FREE_SLOTS`` is checked after each.
   * - ``+test=full_stream``
     - Rechecks under a full ack stream of 720 acks, spread over all four
       banks, on bank 1 and on bank 2. A descriptor passed on arrival comes
       on an emptied list of each bank in turn, the stream's bank first,
       110 cycles apart, then on a connection whose first ack is in the
       stream. Then twelve such descriptors back to back on all banks, held
       to the 100 cycles with no other acks and only to their release under
       a stream, since *Interface* bounds no group of rechecks.
   * - ``+test=emptied``
     - Passed on arrival onto an emptied list. An ack that releases the one
       to three descriptors of a list and empties it, with a descriptor
       passed by it taken from 2 edges before that ack to 12 after. The
       first descriptor of a connection never used, 0 to 6 edges after its
       first ack. An ack that finds the list empty and writes its PSN, from
       3 edges before to 12 after a descriptor that it passes, so that the
       write meets the descriptor's recheck read. Each with no other acks
       and with streams on the other banks or on the connection's bank.
       Last, the first ack of a connection not in use meets a walk's stop
       or a first enqueue on its bank, so that it waits in the walk list as
       a write of its own, and the first descriptor that it passes follows
       it.
   * - ``+test=dr12``
     - DR-12. One and three descriptors at the ack's PSN, with no other
       acks, arriving with the ack, and under streams on the other banks
       and on the connection's bank, with a descriptor one PSN later that
       must wait for its own ack. Three at one PSN with a later ack of
       P + 1 after 20, 60, 64, 68 and 90 cycles, and of P + 64 after 70.
       Twenty connections with two descriptors at one PSN acknowledged back
       to back. Twelve descriptors passed on arrival on other connections,
       one per cycle from 56 cycles after the ack of a run of three.

On the release 1.0 RTL the DR-43 run fails and the other five pass
(8.2 s for all six). The DR-43 run fails in the four rounds whose busy
connection has the lower number, three late releases in each, for
example:

.. code-block:: text

   BENCH ERROR cycle 509, after "DR-43 bank 0, busy 8 below target 12": DR-43
     bank 0, busy 8 below target 12, arrival after 40 pairs: descriptor on
     connection 12 PSN 0x40c001 not written through by edge 508, 100 cycles
     after edge 408, in which 50 acks arrived

With the busy connection above the target, the target's descriptors are
released within 13 cycles. The longest release in the other runs is 83
cycles, the last of three at one PSN under a stream on its own bank.

On the side-read fence of the fourth attempt on the rates (runs, side
read to a budget record), which was not taken into the design, the other
five runs passed with that fence's own equal-PSN bound of about 115 n
cycles, and the DR-43 run failed in the same four rounds as on release
1.0. The target's three descriptors were written through only when the
busy connection's stream ended, 177 to 546 cycles after being taken.

Each run was also seen to fail on a broken copy of the RTL outside the
repository. One copy is the fence as it stood at commit d5023d5, before
rechecks and first enqueues could claim a read cycle from the acks. The
others change only the top level, at the fence's ports, because the bench
was written without reading the fence's own files. The DR-43 run fails on
every copy of the release 1.0 fence for DR-43 itself, so the table leaves
it out for those copies.

====================  ===========================================  ===================================
Copy                  Change                                       Runs that fail
====================  ===========================================  ===================================
release 1.0           none                                         dr43
fence of d5023d5      rechecks wait until the acks leave a cycle   dr43, full_stream, emptied, dr12
ack PSN one low       the fence sees each ack's PSN less one, so   recheck_walk, recheck_close,
                      an ack no longer passes its own PSN          emptied, dr12
close of the          the fence closes C ^ 1                       recheck_close
neighbour
descriptor PSN 16     the fence sees each descriptor 16 PSNs       all six
high                  later, so none is passed on arrival
release repeated      a release whose index equals the one before  recheck_walk, recheck_close,
                      is sent to the crossbar twice                emptied, dr12
====================  ===========================================  ===================================

The table gives the runs of 2026-12-23 06:03 with the 32 n limit for
equal PSNs.

Only the DR-43 failure and the fence of d5023d5 are faults of the fence
itself, and neither is in the side read. The copies at the ports stand in
for faults inside it.

Not covered
-----------

- The ack buffer is filled only by holding both east ports. Back-pressure
  from full signal queues of the lanes alone is not driven to that point.
- The runs rest on the deadlines above and do not check that acks stay in
  the buffer only in the cases that *Interface* lists, since the buffer
  cannot be seen at the ports.
- An event in the same cycle as a clearing write cannot be placed from the
  register port, so clears during traffic are checked against bounds only.
- Counter wrap, ``LANES`` = 2 and scan shift are not run. Test mode is run
  only for a register read and one put with its ack.
- Counter reads during traffic have an upper bound only while both east
  ports are always ready.

Runs that fail on the design stay in the bench, and each miss goes into
``signoff/pending`` with its cause.

Gate-level checks
-----------------

Two short simulations run on the routed netlist with the kit's cell models
and our own memory and clock-gate models, without delays and from an all-X
start. ``make scan-shift`` and ``make reset-x`` run them, and ``NETLIST=``
points them at another netlist with the same ports.

The scan shift check first traces every chain in the netlist from its scan
input to its scan output. It fails if a chain breaks or forks, if a scan
register is on no chain or if a chain mixes clocks. The simulation then
runs in shift mode with both clocks at 10 ns and sends a random pattern
128 cycles longer than the longest chain through all chains together. Each
scan output must show its input delayed by exactly the traced length, with
the traced inversion, and must never be unknown once the chain is flushed.

The reset check runs in functional mode with both resets low for 8
``cfg_clk`` cycles. Each domain's control outputs are judged from the third
rising edge of its clock after the reset falls. From there on
``credit_return``, ``signal_ready``, ``wait_ready``, ``wake_valid``,
``word_valid`` and ``csr_ack`` must never be unknown, and ``scan_out`` must
be low. After initialisation the check reads ``ID``, so that the register
handshake is exercised too.

Each check was seen to fail on a broken copy of the placed netlist: a cut
chain link and a scan enable tied low for the shift check, and a flop
whose reset was removed for the reset check.

=============  ===============================================================
Check          Routed netlist of the run of 17:52 (commit 2746f0e)
=============  ===============================================================
Scan shift     16 chains pass: 15 of 1,645 to 1,648 registers on core_clk,
               chain 15 of 62 on cfg_clk
Reset          Every control output known after reset, ``ID`` read as
               0x53570100
=============  ===============================================================

Known weaknesses
----------------

- The starvation run failed with six errors before commit 6d39552. Four
  were descriptors that had been passed before they arrived and were
  released only after the stream of acks ended, and two came from a close
  beside a stalled walk:

  .. code-block:: text

     BENCH ERROR cycle 569, after "ack stream on bank 1, emptied list": ack stream
       on bank 1, emptied list: descriptor on connection 100, passed on arrival,
       not released 100 cycles after it was taken, in which 100 acks arrived
     BENCH ERROR cycle 2092, after "stalled walk: close": csr_ack did not rise
       within 8 cfg_clk cycles of csr_req
     BENCH ERROR cycle 2287, after "stalled walk: close": close beside a stalled
       walk: 32 of 40 acks still unsent after 300 cycles, 0 credits in hand

  The fix costs the workload one ack cycle in 32 while rechecks wait, so
  the goals of one ack and one release per cycle are missed (0.971 and
  0.970). The release of the first descriptor in the starvation run took
  79 cycles against the bound of 100, because it needs two claims in a row.
- Mutants survive in both draws, within the bars. They are numbered as in
  the draw of each run.

  - Mutant 29 of the first draw makes the walker write its stop value also
    when a later ack of its connection restarts the walk. The restarted
    walk writes the record again when it stops, and until then only acks
    and rechecks of the walked connection read that record, and they take
    the walker's copy. We find no effect at the ports, and the check's
    proof of equivalence did not finish in its time.
  - Mutant 100 of the first draw counts write-buffer entry 0 as valid in
    the drain order. A row that was buffered while entry 0 was valid then
    stays in the buffer after entry 0 drains, until the next enqueue. The
    walker takes such a row from the buffer, so no data is lost, but an
    idle walker cannot read ahead on that bank and a walk starts a cycle
    later. The workload rates change in the third decimal, and the latency
    run still gives 11 cycles. *Interface* fixes neither figure exactly,
    so no port check catches it.
  - Mutant 8 of the first draw clears bit 2 of the head distance that bank
    3 of the connection table stores, and mutant 0 of the second draw
    clears bit 3 of the distance that the walk list passes to the ack
    stage. The distance is a lower bound, so a smaller value only costs
    extra walks, and no specified behaviour at the ports shows it.
  - Mutant 16 of the second draw loads an entry of lane 2's write-through
    queue that empties in the same cycle, with data that is never read.
  - Mutant 106 of the second draw reports a close as done whenever the ack
    stage holds anything. The close is then carried out a few core cycles
    later, long before the acknowledge has crossed to ``cfg_clk``, so the
    register port cannot see the difference.

  For each of these, the workload, stalls and first random runs, built on
  the mutated design of the mutants check with that one mutant switched
  on, give the same output as the design cycle for cycle. Under mutant 100
  the workload and stalls runs differ in rates and timing only. The rest
  of each case rests on reading the RTL, not on a proof.
- Random runs take different paths in Verilator and the four-state
  simulator, because tests and monitors act at the same clock edges and
  the simulators order them differently. The verdicts agree.
