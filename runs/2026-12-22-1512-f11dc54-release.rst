Whole run of release 1.0
========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
f11dc54, started 2026-12-22 15:12 with an empty home folder. It rebuilt the
base to GDS (11 minutes), synthesized both ECO revisions, laid ECO 2 onto
the routed base (GDS at 15:27), and then ran the sign-off command with its
own checks on the base and ECO 2, and the RTL checks of ECO 1, side by side
with five cores each. It ended at 18:02 with exit 2, after 170 minutes, because two
levels' checks failed as below.

Two earlier starts of this session did not finish. The first, on commit
202e5a9 and before it f300d8b, ran the three sign-offs at the full core
count each; together with a patch trial they used all 47 GB, and the
system ended the base's sign-off (``Killed`` in the make log, the kernel's
out-of-memory report naming the sign-off's process). The runs now take five
cores each. The second start showed that the revision testbenches did not
build in the coverage, activity, gate-level and mutant builds (the
simulator's split of the main process lost a fork's join). The testbench
patches now call the test dispatch once (commit f11dc54), and the five
revision runs passed on the fixed bench before this run.

.. code-block:: text

   signal_wait_engine
   FAIL  exceptions   3 of 4 items passed, 5588 s
           fail pending/*: nothing fails under the pending row signal_wait_engine:exceptions: remove the row
   FAIL  clocks       16 of 17 items passed, 5588 s
   FAIL  constrained  19 of 20 items passed, 5588 s
   FAIL  sdc          23 of 24 items passed, 5588 s
   OPEN  goals        4 of 6 items passed, 0 s
           fail bench_acks_per_cycle: 0.971 (at least 1)
           fail bench_signals_per_cycle: 0.97 (at least 1)
   SIGNOFF FAIL signal_wait_engine (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open: goals
   scan shift: 16 chains, PASS
   RESET X PASS
   0 failed
   eco1
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL
   eco1: 0 mutants survived
   eco1: the patch adds 9464 cells on the base netlist (limit 250 added and moved)
   eco2
   OPEN  goals        5 of 7 items passed, 0 s
   SIGNOFF OPEN eco2 (not signed off): 27 passed; open: goals
   scan shift: 16 chains, PASS
   RESET X PASS
   FAIL  core_clk skew, slow                          70.6 ps                            at most 60 ps
   frozen exceptions of signoff/eco2.toml: 4 added flops, 72 removed cells, 0 not listed, 0 listed but unchanged, PASS
   eco2: 0 mutants survived

Base
----

The flow rebuilt the base to the figures of the whole run of 02:08 (commit
fd5aa20): setup +5.3 ps at SS and hold +7.2 ps at FF in sign-off, 106,419
placed and routed cells, 9.1% SLVT, core_clk skew 32.0 ps at SS. With the
time-outs tripled, the four timing audits finished within 93 minutes and passed
every item. Each of their checks still failed, on one item: the pending
list held a row for it, and sign-off fails a row under which nothing
fails. The rows were left from the run of 02:08, in which the audits had
timed out. They were removed at commit a7d76ab, and the same routed base
was signed off again from a clean checkout of that commit (15:12 build,
sign-off started 17:09 and ended 18:21). It passed 26 checks, the four
audits among them, left the two rates open, and failed the record check
alone: that clone's ``signoff.csv`` was still the one of the run of 02:08,
without the audits' four figures (excepted_endpoints, exceptions,
max_delays_ns, timed_endpoints), which the whole run of 15:12 wrote. The file
committed after this run holds them.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4310 s
   PASS  clocks       16 of 16 items passed, 4310 s
   PASS  constrained  19 of 19 items passed, 4310 s
   PASS  sdc          23 of 23 items passed, 4311 s
   OPEN  goals        4 of 6 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL signal_wait_engine (not signed off): 26 passed; failed: record; open: goals

============================= ============== ==============
Figure                        Run of 02:08   This run
============================= ============== ==============
Setup at SS, sign-off (ps)    +5.3           +5.3
Hold at FF, sign-off (ps)     +7.2           +7.2
Timing audits                 timed out      every item passes
Checks passed                 22             22
Goals missed                  2 rates        2 rates
============================= ============== ==============

ECO 2
-----

The patch between the base's synthesized netlist and the patched RTL's
adds 112 cells and removes 59, with 647 proofs and none unsettled. The ECO
stage laid it onto the routed base: the four flag flops joined the nearest
core_clk leaves and the scan chains ahead of a neighbour, repair of the
touched logic added 27 buffers, and the stage added 139 cells, removed 72,
resized and moved none, and rerouted 236 nets. Fill around the new cells
was taken out and put back where they left room. Its own final timing
reads two endpoints short by 0.78 ps and 0.50 ps (bit 31 of lane 0's
``SPILLS`` counter and a count of lane 2's signal queue in the crossbar).
Earlier layouts of the same revision gave 135 and 140 cells added and 237
to 245 nets rerouted, because the patch's proofs and the stage's repair
see a machine under different load.

Sign-off ended SIGNOFF OPEN with 27 checks passed: setup +5.2 ps at SS and
hold +7.2 ps at FF on the sign-off's extraction, the frozen check, the
equivalence of the routed netlist with the patched RTL's synthesis, the
revision's runs on both netlists, IR drop 2.79%, DRC and LVS. Only the two
rates are open. Our own layout check failed on core_clk skew at SS, 70.6 ps
against 60 ps. The least insertion fell from 291.9 ps to 253.3 ps: two of
the four flag flops joined the leaf net of a neighbouring clock gate,
which the tree clocks ahead of the registers (``clocked from clknet_leaf_30_core_clk,
beside u_registers.u_dropped_counter.u_gate.u_icg`` in the stage's log). The
stage now takes only registers as neighbours. The stage of commit
f11dc54 with only that change, run at 18:10 on a copy of this run's base
database, hung the four flops beside registers on two leaves, added 135
cells, removed 72, moved none and rerouted 244 nets; the frozen check
passed and the layout check read 32.0 ps of skew at SS and 19.1 ps at FF,
with the least insertion back at 291.9 ps. Its own final timing read
-0.56 ps. No sign-off ran on that layout.

============================== ================ ================
Figure                         This run         Stage with fix
============================== ================ ================
Cells added / removed / moved  139 / 72 / 0     135 / 72 / 0
Nets rerouted                  236              244
core_clk skew SS / FF (ps)     70.6 / 44.3      32.0 / 19.1
Least insertion, SS (ps)       253.3            291.9
Final timing WNS, SS (ps)      -0.78            -0.56
============================== ================ ================

ECO 1
-----

The revision's design description, its bench runs (the base's twelve with
the flush runs folded in), coverage (100% of 1,041 lines and 417 branches)
and mutants (29 of 30, and 19 of 20 in control) pass, as do the seven
revision mutants. Its patch adds 9,464 cells and removes 6,456, with 4 of
its 18 cuts made, so the revision is not laid out and its patch count fails
its own check. The trials to bring the patch down are in
``2026-12-22-1535-eco1-patch-trials.rst``.

Hand-off
--------

The hand-off views of the base and of ECO 2 were built by ``make handoff``
in the same clone at 16:45, while the sign-offs ran, with the same rules
that ``make signoff`` then found up to date. Each took about half a
minute. The figures of their timing views are in *Integration notes*.
