Prefetch order
==============

The testbench's pending walks run failed at 0.939 and 0.930 acks per
cycle on the RTL of 14b5b63. Every ack's walk there releases one signal
and ends on its connection's next descriptor, so every walk needs the row
after its head prefetched, and a walk without it takes a second cycle.
The port served the lowest numbered entry first, not the oldest, and it
stayed idle whenever each walk still without its row had it in the bank
of the head walk's head, whether or not that walk read in the cycle. A
walk whose row was read in the cycle before its start could not use it,
since the row reached the walker only through the walk list entry a cycle
later.

The mend keeps one port and changes whom it serves and when the walker
can use the row (*Specification*, Walker):

- The oldest walk goes first, from the walk after the head, and the head
  walk last, since a row read in the cycle it starts comes too late.
- A walk whose row lies outside the head walk's bank goes before one in
  that bank, but the port no longer stays idle for it.
- A row that returns in the cycle its walk starts goes to the walker from
  the read data, so the read may be issued a cycle later.
- Each entry's slot is probed against the write buffer at once, so a
  walk whose row waits there is passed over instead of holding the port.

With acks in the order of their descriptors, the port then keeps pace,
and a read lost to the walker's own read is made up in a recheck cycle.
The rate sits at the recheck ceiling: one claim every 33 cycles gives
3,879 acks in 4,000 cycles, against 3,875 for 31 in 32.

Forms tried
-----------

Synthesis and layout of the base at four lanes with eight layout threads,
on 2026-12-25 between 21:40 and 23:35, from synthesis on. Rates are the
testbench's pending walks run (variants A and B) and the workload's steady
acks per cycle, built from the same RTL without the C++ optimiser.

====================================================== =========== =========== =============== ===========
Form                                                   Placed WNS  Final WNS   Acks A / B      Workload
====================================================== =========== =========== =============== ===========
RTL of 14b5b63                                         -1.27       not run     0.939 / 0.930   0.970
Oldest first, banks in turn at allocation (1)          -544.04     not run     0.970 / 0.970   0.968
Choice a cycle ahead, banks in turn at allocation      -23.56      -21.22      not run         not run
Choice a cycle ahead, lowest free slot                 not run     not run     0.858 / 0.840   0.970
Choice a cycle ahead, banks in turn, buffered skipped  -100.65     not run     0.970 / 0.970   0.970
Same-cycle choice, lowest entry, banks in turn         not run     not run     0.970 / 0.970   0.968
Same-cycle choice, oldest first (2)                    -38.58      not run     0.969 / 0.970   0.970
Same, with the count's sums formed ahead               -24.44      (3)         not run         not run
Same, one-hot pick and a probe per entry               -9.10       -9.95       0.969 / 0.970   0.970
Same, recheck pick searched in parts (kept)            -3.00       0.00 (4)    0.969 / 0.970   0.970
====================================================== =========== =========== =============== ===========

(1) The free map's search over each bank was one priority chain of 256,
which missed by far and made synthesis relax the whole clock. (2) The
same with a second register that steers the port off the bank of a walk
without its row gave 0.970 / 0.969; it was not laid out. (3) -73.89 ps
after the clock tree and -57.43 ps at global route, where it was stopped:
the choice ran from the entry pointer through the rotation, the slot
multiplexer and the write buffer probe to the queue's address pins, and
the clock tree puts those pins about 40 ps ahead of the registers.
(4) The worst end has +2.48 ps, with hold at +6.16 ps and no router
violation; 0.00 ps after the clock tree and at global route.

Taking the banks in turn at allocation put the rows of consecutive
descriptors in different banks, so that no read was lost in the pending
walks run, and it let the choice move a cycle ahead. It also lowered the
workload's steady rate from 0.970 to 0.968, where rows written and rows
read fell into the same bank in step, and skipping a bank with a buffered
row restored it. A review found that it puts every list of a round-robin
intake into one bank, so that a long walk stalls the intake (DR-68), and
the form placed at -100.65 ps, so the allocator keeps the lowest free slot.

The kept form's six ends that missed at the final stage in the run before
it were the recheck pick (-9.95 ps), the walk list count from the ack
stage's push (-5.06 ps) and the walker's loop (-2.25 ps). The recheck
pick's search over 32 bits had come out as a chain of 14 gates, so both of
its searches now look at parts of eight or four first. The count's next
value is chosen by the push last, since the pop from the walker's loop
had margin.

Not run or open
---------------

- Acks in another order than their descriptors lose more reads to the
  head walk's bank (DR-66). No run measures that rate.
- The pending walks run now belongs to each revision's own checks as
  well, on its patched copy.
- The pipeline model leaves the prefetch out, and no directed test aims
  at a prefetch of the tail slot, of a row in the write buffer or across
  a yield (DR-64).
