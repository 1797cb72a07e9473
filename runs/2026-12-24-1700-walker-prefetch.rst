Walker prefetch
===============

A walk that releases one signal and then meets its connection's next
descriptor, not yet passed, took two cycles: the head read, then a read of
the next row to find that it is not passed. Under one ack per cycle with a
second descriptor pending on every connection, acks and write-throughs ran
at 0.500 per cycle. The testbench's pending walks run
(``+test=pending_walks``, ``make pending-walks``) drives that traffic: sixteen
connections in turn, PSNs two apart, each ack passing only the oldest
descriptor, descriptors 20 to 24 ahead, and a second variant 8 to 24 ahead
with a 30-cycle ``word_ready`` stall. It fails below 0.969 per cycle.

The mend keeps the slot after the head in the ack record and prefetches
that row while the walk waits in the walk list. A walk that has the row
stops on it in its first data cycle when it is not passed, from registers
alone (*Specification*, Walker).

Forms tried
-----------

Synthesis and layout of the base at four lanes with eight layout threads,
on 2026-12-24 between 14:30 and 16:50, each from the floorplan stage on.
Rates are the pending walks run's two variants on the simulator, built
from the same RTL. The RTL of the commit at 592cb96 placed at 0.00 ps in
the same session.

================================================ ============ ============ ===============
Form                                             Placed WNS   Final WNS    Acks A / B
================================================ ============ ============ ===============
RTL of 592cb96                                   0.00         not run      0.500 / 0.500
Second row read beside the head, in one cycle    -42.82       -45.70 (1)   not run (2)
Prefetch, pointer of the read side, late issue   -47.72       not run      see (3)
Prefetch from its own pointer, lowest entry      -26.46       not run      not run
Prefetch loss registered, row loaded each cycle  -16.18       -9.17        see (3)
Slot write outside the write choice              -54.74       -41.09       not run
One-hot read steering                            -19.44       not run      not run
Tail compare split, prefetch before drain (kept) -1.27        0.00         0.939 / 0.930
Two prefetch ports                               -97.87       -104.46      0.969 / 0.969
One port, oldest walk first                      not run      not run      0.959 / 0.962
One port, third oldest first                     -51.09       not run      0.967 / (4)
================================================ ============ ============ ===============

(1) At global route; the run was stopped there. (2) The review run failed
in its bank acks part, with descriptors at 0.938 per cycle, because that
form also spread each list over the banks at allocation. (3) The first
four prefetch forms ran the test at 0.832 to 0.872 in its two variants,
from builds between 14:59 and 15:37; which build matches which row was
not kept. (4) 3,874 acks in 4,000 cycles, printed as 0.969 but under 31 in
32.

Each form changed the walker's own loop, from the queue's read data to the
next read address, by a gate at most, yet the placed slack moved by up to
50 ps between forms whose critical logic was the same, with the same
paths at the top. The loop had no margin before the change. The two
prefetch ports doubled the load on the queue's read data, and their form
missed by 104 ps.

The kept form's single port serves one walk a cycle. Every walk of one
signal needs one prefetch, so each cycle that serves none, because the
walker's read took the bank or the chosen walk's row was still in the
write buffer, costs a walk its second cycle for good. The form that went
first for the third oldest walk came within 0.002 of the floor, since the
two oldest start before their row can come back, but it placed at -51 ps.

Not run or open
---------------

- The pending walks run still fails on the kept form, 0.939 and 0.930
  against 0.969, and is listed in ``signoff/pending``. It was first placed
  at the end of the review run, where its failure left the sign-off's
  mutant and coverage checks with no passing bench to judge (check of
  2026-12-24 17:47 on 99aa3cb), so it now runs on its own, outside the
  twelve runs, among the base's own checks.
- At two lanes the traffic is bound by the lanes, which take one signal
  or wait request a cycle between them, and all forms run at 0.500.
- The pipeline model leaves the prefetch out, and no directed test aims
  at a prefetch of the tail slot, of a row in the write buffer, or across
  a yield (design review, DR-64).
- Timing of the kept form is from the flow's own reports. Its whole
  sign-off is recorded separately.
