Runs
====

Each run is named by the time its last stage ended and the commit of its
scripts and RTL. Runs before commit ace8193 used fence RTL that was not yet
committed, so their name gives the last commit and the record gives the
time of the fence files. Placed runs are at the slow corner with ideal
clocks. Routed runs give setup at the slow corner and hold over both
corners on extracted wires, with propagated clocks. All rest on the
macros' typical-only views, so their timing is an estimate. Overflow is
the global placer's final overflow for placed runs and the global router's
overflow beyond the tracks for routed ones. DRC is the router's count of
violations. Area is the placed area of cells and macros, with the
utilization of the core.

=================================== ====== ======================== ========= ============ ========= ========= ======= ================ ==============================================
Run                                 Lanes  Stage reached            WNS (ps)  TNS (ps)     Hold (ps) Overflow  DRC     Area (um2)       Record
=================================== ====== ======================== ========= ============ ========= ========= ======= ================ ==============================================
2026-12-21 13:41, 711fae6           4      placement                -268.7    -1,240,580   -1.9      not kept  not run 46,767 (64%)     only the summary was kept
2026-12-21 13:44, 711fae6           2      placement                -288.6    -1,670,602   -1.4      not kept  not run 42,160 (58%)     only the summary was kept
2026-12-21 13:50, 711fae6           4      equivalence, failed                                                                           ``2026-12-21-1350-711fae6-equivalence.rst``
2026-12-21 13:52, 711fae6           4      placement                -180.2    -340,786     -2.0      0.099     not run 46,091 (63.4%)   ``2026-12-21-1352-711fae6.rst``
2026-12-21 13:57, 711fae6           2      placement                -128.1    -128,588     -1.8      0.099     not run 41,498 (57%)     ``2026-12-21-1357-711fae6-lanes2.rst``
2026-12-21 14:37, ace8193           4      placement, early PASS    0.0       0            -1.4      0.100     not run 46,332 (58.5%)   ``2026-12-21-1437-ace8193.rst``
2026-12-21 15:32, d5023d5           4      placement, early PASS    0.0       0            -1.6      0.099     not run 46,607 (58.8%)   fence working copy of 15:27, in ``2026-12-21-1550-d5023d5.rst``
2026-12-21 15:50, d5023d5           4      placement, early PASS    -1.65     -1.65        -3.5      0.099     not run 46,629 (58.9%)   ``2026-12-21-1550-d5023d5.rst``
2026-12-21 17:28, 2746f0e           4      detailed route           not kept  not kept     not kept  0         14      not kept         abutted macro columns, in ``2026-12-21-1752-2746f0e-routed.rst``
2026-12-21 17:52, 2746f0e           4      GDS, whole sign-off      -32.9     -10,633      4.9       0         0       48,125 (61%)     ``2026-12-21-1752-2746f0e-routed.rst``
2026-12-21 18:19, 2746f0e trial     4      final views              -23.8     -1,181       4.9       0         0       not kept         SRAM retune on global route and repair hooks, on a copy
2026-12-21 19:27, cd58d2c           4      GDS, whole sign-off      -38.2     -4,755       6.0       0         0       48,467 (61%)     ``2026-12-21-1927-cd58d2c-frozen.rst``
2026-12-21 20:15, 23af706           4      CI, detailed route       -47.2     -4,613       7.0       0         0       48,310 (61%)     scan-out buffers, in ``2026-12-21-1927-cd58d2c-frozen.rst``
2026-12-21 23:43, 7a1ce32           4      final views              -19.3     -1,511       6.5       0         0       48,392 (61%)     frozen RTL again, in ``2026-12-22-0150-0a5ce0e-fence.rst``
2026-12-21 23:52, step 1            4      final views              0.0       0            5.9       0         0       48,233 (61%)     write registers alone, same record
2026-12-22 00:20, frozen RTL        4      timing audits only                                                                           tripled time-outs, ``2026-12-22-0020-audits.rst``
2026-12-22 00:50, hold trial        4      final views              -25.5     -3,751       7.7       0         0       not kept         frozen RTL, ``2026-12-22-0200-hold-slvt.rst``
2026-12-22 00:52, side read         4      clock tree, stopped      -137.5    -67,601      0.8       not kept  not run 49,638 (63%)     same record
2026-12-22 01:32, side read, post   4      global route, stopped    -123.8    -62,783      5.4       not kept  not run 49,221 (62%)     same record
2026-12-22 01:50, 0a5ce0e, fenceB   4      final views              -26.7     -1,867       8.9       0         0       47,189 (60%)     before the write buffer change, same record
2026-12-22 01:50, 0a5ce0e, fence6   4      final views              0.0       0            6.7       0         0       47,447 (60%)     new flow, same record
2026-12-22 01:50, 0a5ce0e, fence7   4      final views              0.0       0            5.3       0         0       48,022 (61%)     flow of 7a1ce32, same record
2026-12-22 02:20, 0a5ce0e, fence8   4      final views              0.0       0            6.4       0         0       47,472 (60%)     15 ps repair margin, fence record
2026-12-22 02:31, fd5aa20           4      GDS, whole sign-off      0.0       0            6.4       0         0       47,472 (60%)     ``2026-12-22-0208-fd5aa20-whole.rst``
2026-12-22 03:40, fd5aa20, ECO 2    4      ECO stage, final views   -0.5      -0.5         6.5       0         0       47,479 (60%)     ``2026-12-22-0208-fd5aa20-whole.rst``
2026-12-22 06:11, repair margin     4      global route             0.0       0            6.7       not kept  not run 46,582 (59%)     ``2026-12-22-0640-placement-trials.rst``
2026-12-22 06:38, SRAM advance      4      global route             -0.48     -0.48        4.8       not kept  not run 46,540 (59%)     same record
2026-12-22 15:23, f11dc54           4      GDS, whole sign-off      0.0       0            6.4       0         0       47,472 (60%)     ``2026-12-22-1512-f11dc54-release.rst``
2026-12-22 15:27, f11dc54, ECO 2    4      ECO stage to GDS         -0.78     -1.28        6.4       0         0       47,479 (60%)     same record
2026-12-22 20:27, 3e05c9e           4      GDS, whole sign-off      0.0       0            6.4       0         0       47,472 (60%)     ``2026-12-22-2016-3e05c9e-whole.rst``
2026-12-22 20:32, 3e05c9e, ECO 2    4      ECO stage to GDS         -0.62     -0.62        6.4       0         0       47,478 (60%)     same record
2026-12-22 20:41, recheck trial     4      placement                -152.9    -41,888      19.0      not kept  not run 46,776 (59%)     ``2026-12-22-2037-recheck-absorption-trial.rst``
2026-12-22 23:14, 3e05c9e, ECO 2    4      sign-off again, alone    0.0       0            7.2       0         0       47,478 (60%)     ``2026-12-22-2016-3e05c9e-whole.rst``
2026-12-22 23:33, 961bceb, ECO 1    4      RTL checks only                                                                              same record
2026-12-23 00:02, cb5b0c8           4      CI, detailed route       0.0       0            6.4       0         0       47,472 (60%)     CI only, no record
2026-12-23 04:04, trial, ECO 2      4      ECO stage, final views   -0.54     -0.54        6.4       not kept  0       47,479 (60%)     117-cell patch, no routed repair, ``2026-12-23-0439-eco-stage-repeat.rst``
2026-12-23 04:20, 8d608c5, ECO 2    4      ECO stage, final views   0.0       0            6.4       not kept  0       47,478 (60%)     run 1, same record
2026-12-23 04:27, 8d608c5, ECO 2    4      ECO stage, final views   0.0       0            6.4       not kept  0       47,478 (60%)     run 2, the same layout, same record
2026-12-23 04:34, a398878, ECO 2    4      ECO stage, final views   0.0       0            6.4       not kept  0       47,478 (60%)     run 3, the same layout, same record
2026-12-23 04:39, a398878, ECO 2    4      ECO stage, final views   0.0       0            6.4       not kept  0       47,478 (60%)     run 4, the same layout, same record
2026-12-23 04:12, T1 table          4      detailed route, stopped  -7.19     -90.58       6.3       not read  not run 47,463 (60%)     ``2026-12-23-0437-placed-slack.rst``
2026-12-23 04:18, T2 table          4      placement                -18.46    -1,963       17.8      0.100     not run 46,537 (59%)     same record
2026-12-23 04:37, 0edb1c9           4      final views, slack check 0.0       0            7.2       not read  0       47,430 (60%)     same record
2026-12-23 05:48, gate move trial   4      final views              0.0       0            6.8       not read  0       47,304 (60%)     ``2026-12-23-0548-clock-skew.rst``
2026-12-23 05:33, side read A       4      placement                -88.63    -95,912      not kept  not kept  not run not kept         ``2026-12-23-0537-side-read-budget-trial.rst``
2026-12-23 05:37, side read B       4      placement                -59.43    -30,289      18.4      0.099     not run 47,163 (60%)     same record
2026-12-23 07:04, a405e01           4      sign-off, stopped        0.0       0            7.2       not read  0       47,430 (60%)     ECO 2's equivalence failed, ``2026-12-23-0734-eco-equivalence.rst``
2026-12-23 07:13, same-name proofs  4      ECO stage, final views   0.0       0            7.2       not kept  0       not read         ECO 2 on the base of 4889ced, same record
2026-12-23 07:25, routed proofs     4      ECO stage, final views   0.0       0            7.2       not kept  0       not read         first form, same record
2026-12-23 07:34, 41c183a, ECO 2    4      ECO stage, final views   0.0       0            7.2       not kept  0       not read         same record
2026-12-23 07:42, a405e01           4      CI, detailed route       0.0       0            7.2       0         0       47,430 (60%)     CI only, no record
2026-12-23 10:14, ceecd97           4      GDS, whole sign-off      0.0       0            7.2       0         0       47,430 (60%)     release 1.1, ``2026-12-23-0744-ceecd97-whole.rst``
2026-12-23 ~19:55, pick over 512    4      placement                -125.71   -41,106      17.7      not read  not run not read         ``2026-12-23-2220-fence-repair.rst``
2026-12-23 20:15, pick by groups    4      placement                -183.05   -104,484     18.1      not read  not run not read         same record
2026-12-23 20:34, picks from regs   4      placement                -13.54    -82.84       17.6      not read  not run not read         same record
2026-12-23 20:53, f93b134           4      final views              0.0       0            7.7       not read  0       47,675 (60%)     placed -4.24 ps, same record
2026-12-23 21:09, f93b134, ECO 2    4      ECO stage, final views   -27.1     -27.1        7.7       not kept  0       not read         read mux case item, same record
2026-12-23 21:36, f93b134, ECO 2    4      ECO stage, final views   0.0       0            7.7       not kept  0       not read         select at the hold register, same record
2026-12-23 22:12, 5236805           4      final views              0.0       0            4.4       not read  0       47,611 (60%)     placed +9.9 ps, same record
2026-12-23 22:30, 5236805, ECO 2    4      ECO stage, final views   -38.4     -45.1        4.1       not kept  0       not read         same record
2026-12-23 22:52, 5236805, ECO 2    4      ECO stage, final views   -22.9     -335.4       4.1       not kept  0       not read         kept hold input, same record
2026-12-23 23:01, b29c59d           4      sign-off, stopped        not read  not read     not read  not read  not run not read         sixteen bench runs, ``2026-12-23-2303-de183bc-whole.rst``
2026-12-24 02:09, de183bc           4      GDS, whole sign-off      0.0       0            3.0       0         0       47,324 (59.7%)   ``2026-12-23-2303-de183bc-whole.rst``
2026-12-24 03:05, probe, ECO 2      4      copy of stage layout     2.9       0            4.1       not kept  0       not read         select at hold, 28 SLVT swaps, ``2026-12-24-0433-7b741d6-eco2.rst``
2026-12-24 03:05, probe, ECO 2      4      copy of stage layout     -11.3     not read     4.1       not kept  0       not read         kept hold input, swaps, same record
2026-12-24 03:10, 140ce39, ECO 2    4      ECO stage, final views   0.0       0            4.1       not kept  0       47,617 (60%)     threshold swaps, ``2026-12-24-0433-7b741d6-eco2.rst``
2026-12-24 04:32, 140ce39, ECO 2    4      sign-off, stopped        0.0       0            4.1       not kept  0       47,617 (60%)     port buffers failed, same record
2026-12-24 04:31, 7b741d6, ECO 2    4      ECO stage, final views   0.0       0            4.4       not kept  0       47,617 (60%)     same record
2026-12-24 08:22, 7b741d6, ECO 2    4      sign-off, running        0.0       0            4.4       not kept  0       47,617 (60%)     no verdict at landing, same record
2026-12-24 15:07, 592cb96           4      placement                0.0       0            17.7      not read  not run not read         ``2026-12-24-1700-walker-prefetch.rst``
2026-12-24 16:31, 75bfb07 RTL       4      final views              0.0       0            7.4       not read  0       not read         placed -1.27 ps, same record
2026-12-24 16:44, two ports         4      final views              -104.5    -10,623.9    6.6       not read  unread  not read         same record
2026-12-24 21:08, 1724636           4      GDS, whole sign-off      0.0       0            7.4       0         0       not read         base OPEN, ``2026-12-24-1808-1724636-whole.rst``
2026-12-25 21:41, 14b5b63           4      placement                -1.27     -5.89        18.06     0.099     not run 47,279 (60%)     ``2026-12-25-2330-prefetch-order.rst``
2026-12-25 21:52, banks in turn     4      placement                -544.04   -1,184,693   17.69     not read  not run 46,914 (59%)     search chain, same record
2026-12-25 22:09, banks, hint       4      placement                -81.76    -23,668      17.59     not read  not run not read         two-level search, same record
2026-12-25 ~22:25, choice ahead     4      final views              -21.22    -723.17      6.29      not read  unread  48,267 (61%)     placed -23.56 ps, same record
2026-12-25 ~22:41, skip buffered    4      placement                -100.65   -13,155      18.01     not read  not run 47,332 (60%)     same record
2026-12-25 ~22:51, oldest first     4      placement                -38.58    -6,306       17.81     not read  not run not read         same record
2026-12-25 ~23:02, count sums       4      global route, stopped    -57.43    -2,388       7.34      not read  not run not read         placed -24.44 ps, same record
2026-12-25 23:14, one-hot pick      4      final views              -9.95     -30.83       6.56      not read  0       48,494 (61%)     placed -9.10 ps, same record
2026-12-25 23:34, 0b81b58           4      final views              0.0       0            6.16      not read  0       48,291 (61%)     placed -3.00 ps, same record
2026-12-26 02:15, a5d6c9a           4      GDS, whole sign-off      0.0       0            8.1       not read  0       48,291 (61%)     base OPEN, ``2026-12-25-2343-a5d6c9a-whole.rst``
2026-12-25 23:52, a5d6c9a, ECO 2    4      ECO stage, final views   0.0       0            6.2       not read  0       48,300 (61%)     sign-off had not ended, ``2026-12-25-2343-a5d6c9a-whole.rst``
2026-12-26 03:17, a5d6c9a, ECO 1    4      RTL checks only                                                                              PARTIAL, patch 12,218 cells, same record
2026-12-28 20:15, a0fc669, ECO 2    4      GDS, whole sign-off      0.0       0            8.1       not read  0       48,300 (61%)     ECO 2 OPEN, ``2026-12-25-2343-a5d6c9a-whole.rst``
2026-12-28 16:55, data cycle read   4      placement                -56.90    -4,610.7     17.7      not read  not run not read         ``2026-12-28-1900-reordered-acks.rst``
2026-12-28 18:47, start read late   4      final views              -28.97    -385.8       7.5       not read  0       not read         placed -20.58 ps, same record
2026-12-28 19:05, 80 um reach       4      final views              -43.56    -25,531.9    4.3       not read  0       not read         placed -31.79 ps, same record
2026-12-28 19:27, 150 um reach      4      final views              -19.48    -1,464.7     4.4       not read  0       not read         same record
2026-12-28 19:45, 568aaf0           4      final views              0.0       0            7.96      not read  0       48,806 (62%)     placed +14.06 ps, same record
=================================== ====== ======================== ========= ============ ========= ========= ======= ================ ==============================================

A WNS of 0.0 is reported when setup is met. The worst setup slack was
9.6 ps in the run of 14:37, 17.2 ps in the run of 15:32, 2.5 ps in the
write-register run of 23:52, and 4.0 ps (fence6) and 23.1 ps (fence7) in
the runs of 01:50. The hold, clock skew and SLVT trials of the night are
recorded in ``2026-12-22-0200-hold-slvt.rst``, and the timing audits in
``2026-12-22-0020-audits.rst``. From the run
of 14:37 on, the floorplan check passed, and equivalence of the placed
netlist with the RTL was proved in two steps, except in the run of 15:32,
whose fence file changed back before the proof.

A workload trial with a six-entry fence write buffer, on a copy of the
design, is recorded in ``2026-12-21-1625-b8d4e80-write-buffer.rst``. It
changed neither rate, and the design was not changed.

The patch trials of ECO 1 on copies of its RTL, whose figures are cell
counts and not layouts, are recorded in
``2026-12-22-1535-eco1-patch-trials.rst``. The first whole run declared as
release 1.0 and the two starts before it that did not finish are recorded
in ``2026-12-22-1512-f11dc54-release.rst``. Release 1.0 now rests on the
whole run of 20:16, recorded in ``2026-12-22-2016-3e05c9e-whole.rst`` with
ECO 2's sign-off run again alone and ECO 1's checks on commit 961bceb. The
third attempt on the rates is in
``2026-12-22-2037-recheck-absorption-trial.rst``.

The ECO stage was run four times on the base of the whole run of 20:16
after its patch and repair were made to repeat, and the four runs gave the
same routed DEF to the byte, with a worst setup slack of 4.4 ps. They and
the trial before the stage's routed repair are recorded in
``2026-12-23-0439-eco-stage-repeat.rst``.

The runs of 2026-12-23 moved the table column for the placed setup slack.
T1 and T2 were trials of its form, and the run of 04:37 is the committed
floorplan, which met setup by 5.40 ps at placement, 4.91 ps in the final
views and 10.68 ps in the sign-off's slack check. Its WNS and hold are
those of the final views. T1 stopped in detailed routing, and its figures
are those of the global route.

The trial of 05:48 moved the clock gates that stood far from their
registers before the tree. It took core_clk skew at SS from 47.5 to
40.8 ps but met setup by only 4.75 ps and hold by 6.76 ps in the final
views, and it was not taken into the flow.

Side reads A and B are the fourth attempt on the rates, a side read
designed to a budget, placed on the floorplan of release 1.0 and not
taken into the design (``2026-12-23-0537-side-read-budget-trial.rst``).

The whole run of a405e01 was stopped at 07:04, after ECO 2's sign-off
failed its equivalence check on one register. The runs of 07:13 to 07:34
found the cause and fixed the patch script, as recorded in
``2026-12-23-0734-eco-equivalence.rst``. Their hold is that of the
revision's final views.

``signoff.csv`` is written by the sign-off command's ``--record`` option
and holds the figures that its record check compares. The base's rows come
from the whole run of 2026-12-25 23:43 (commit a5d6c9a), and there is no
ECO 2 row: its sign-off in that run had not ended when this table was
written.
