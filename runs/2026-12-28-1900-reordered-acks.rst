Reordered acks
==============

With acks in another order than their descriptors, the testbench's
reordered acks run gave 0.887 to 0.899 acks per cycle on the RTL of
0b81b58 (seeds 1 to 4, each round in a fresh order), and 0.962 to 0.964
with a connection's acks at least 8 apart. The pending walks run, with
acks in descriptor order, gave 0.969 and 0.970 on the same RTL.

Counters in a copy of the testbench (not committed) showed two causes
over the 4,000-cycle window of the first form:

- The single prefetch read could not keep up. The walk list held two to
  four walks, each was pushed two or three cycles before it started, and
  the read never took the bank of the head walk's head. A walk whose row
  lay in that bank for those few cycles started without it, read its
  second entry in a cycle of its own, and so did about 140 walks in 4,000.
  The fallback read into the head walk's bank was lost about 230 times,
  and each lost read also held the entry back for a cycle.
- About 300 acks updated a waiting walk in place, so that walk released
  two signals. Its prefetched row was then passed, the walk read it, and
  spent a third cycle reading and stopping on the row after it.
  About 80 further acks claimed a running walk and made it yield, and the
  yielded walk had no slot after its head.

Mend
----

All in ``rtl/fence_walk_list.sv`` and ``rtl/fence_unit.sv``
(*Specification*, Walker):

- three prefetch reads a cycle (the oldest walk, the newest other walk,
  and the walk being posted from the ack stage), none into the head
  walk's bank;
- a second prefetched row, the row after a passed prefetched row, asked
  for by the updating ack in its own cycle and read at the head from
  registers if still missing;
- the yield keeps the slot after its head when the walker holds it.

Forms tried
-----------

Rates are acks per cycle in the copy of the testbench with the same
traffic, first form with seeds 1 and 2, second form with seed 1, built
without the C++ optimiser, on 2026-12-28 between 16:40 and 18:50.

=============================================================== =============== ========== ===========
Form                                                            First form      Second     Placed WNS
=============================================================== =============== ========== ===========
RTL of 0b81b58                                                  0.890 / 0.897   0.963      -3.00
Second read, newest walk                                        0.895 / 0.899   0.968      not run
Same, no read into the head walk's bank                         0.900 / 0.907   0.969      not run
Same, read from the ack stage                                   0.903 / 0.908   0.970      not run
Same, second row and yield slot                                 0.941 / 0.949   0.970      not run
Same, second row read in the first data cycle, stop tested      0.969 / 0.969   0.970      -56.90
from the read data
Same, second row read in the start cycle instead                0.965 / 0.967   0.970      -20.58
Same, asked for by the updating ack (start read decided late)   0.970 / 0.970   0.970      final -28.97
Same, start read from registers (kept)                          0.970 / 0.969   0.970      see below
=============================================================== =============== ========== ===========

The read in the first data cycle met the rate with a margin but put a
24-bit compare of the queue's read data in front of the walk decision,
which missed placement by 57 ps. The kept form tests only registers.

Layout
------

Flows of the base at four lanes with eight layout threads, from synthesis
on (table of runs). Hold is at the final stage.

================================================ =========== ========== ========= ==============
RTL and settings                                 Placed WNS  Final WNS  Hold      Synthesized
================================================ =========== ========== ========= ==============
Second row read in the first data cycle (16:55)  -56.90      not run    not run   not read
Start read decided late, 80 um reach (18:47)     -20.58 (1)  -28.97     7.5       not read
Start read from registers, 80 um reach           -31.79      -43.56     4.3       not read
Same, 150 um reach                               not read    -19.48     4.4       not read
Tests from registers, 150 um reach (kept)        +14.06      +3.00      +7.96     100,196 cells
================================================ =========== ========== ========= ==============

(1) Synthesized from the RTL before the updating ack asked for the row
after the prefetched one. With 80 um of reach, connection table bank 0's
clock came 45 ps after its target at global route, because no tree net
within reach of its SRAM clock buffer arrived early enough
(``macro_clocks.txt``: +5.6 ps against -40 for the tuned banks), and the
path from its read data through the ack stage to the walk list missed by
43.56 ps. At 150 um every table bank came within 3 ps of its target. The
worst path then ran from the walk list entries' PSNs through the test of
the fetched row and the read choice to the queue's address pins, which the
registered tests of the kept form take away. The kept flow gives 0 router
violations, and synthesis gives 100,196 cells (96,756 on 0b81b58).

Checks
------

The twelve sign-off runs, the pending walks run and the reordered acks
run with seeds 1 to 4 pass on the kept RTL, and the revisions' runs pass
on their patched copies (simulator, built without the C++ optimiser).
The margin over 31 in 32 is small: one claim every 33 cycles leaves 3,879
acks in 4,000 cycles, and the runs give 3,875 to 3,881 acks and
write-throughs, against 3,875 for 31 in 32.
