# Signal and wait engine

The put-with-signal and remote-wait engine of an 800G HPC NIC, one per NIC.
A put carries a signal descriptor that may only take effect once the
transport has acknowledged the put's last payload packet. The fence unit
holds each descriptor in a per-connection queue until an ack update passes
its PSN, the lane crossbar steers released signals and remote wait requests
to four match lanes, and the lanes update the signal words, write them
through and wake the waiters whose conditions are met. The block is one flat
level, `signal_wait_engine`, in ASAP7 at 1.25 GHz with 28 SRAM macros.

![routed layout](doc/layout.png)

The routed base from the whole run of 2026-12-23 07:44 (commit ceecd97):
the fence on the west, four lane slices of SRAM columns, and the intake,
crossbar and arbiters in the north band.

## Release 1.1

Release 1.1 is commit ceecd97. Its whole run of `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout with an empty home folder,
alone on the machine, started 2026-12-23 07:44 and ended 10:14 (make exit
2, from ECO 1's patch count). **The design is not signed off.**

- Base: SIGNOFF OPEN with 26 checks passed, only the two rate goals open
  (0.971 and 0.970 per cycle, listed). Own checks pass. core_clk skew
  47.5 ps at SS and 24.4 ps at FF (32.0 and 19.1 in release 1.0).
- ECO 2: SIGNOFF OPEN with 27 checks passed, only the two rates open,
  equivalence and frozen checks passing. Patch 112 cells added, 59
  removed; the stage added 183 cells, removed 69, moved none and rerouted
  248 nets. Its routed DEF was the same to the byte as that of an earlier
  build of the same flow (runs of 07:34 and of this run).
- ECO 1: SIGNOFF PARTIAL (design, bench, coverage, mutants pass); its
  patch adds 10,538 cells against 250, so it is not laid out (listed).

Changes since release 1.0, each with its record in `runs/`: the table
column floorplan, which meets setup at placement (+5.40 ps, from -0.5);
the ECO stage, which now repeats (proofs bounded by effort, fixed order,
pinned threads), repairs on routed wires so that its own timing meets, and
proves each reused net against the routed base (a fault that the first
whole run of this release found in ECO 2's equivalence check); ECO 2's
frozen list from the new layout; the fence recheck bench (`make
recheck-bench`, six runs, whose DR-43 run fails on the kept fence, so it
stays out of the sign-off configuration); and the fourth attempt on the
rates, a side read designed to a budget (0.981 and 0.980 per cycle,
-59.4 ps at placement, over its cell budget), which was reviewed
(DR-46 to DR-57) and not taken in. A clock skew trial was not taken in.

Release 1.0 builds from its commit: `git checkout 3e05c9e`, then `make
signoff SIGNOFF_FLAGS=--record` in a clean checkout. The sections below
still give release 1.0's figures where this run has not replaced them;
`runs/signoff.csv` holds this run's.

## Release 1.0

Release 1.0 is commit 3e05c9e, whose whole run of `make signoff` from a
clean checkout (started 2026-12-22 20:16 with an empty home folder) gave
the figures below. **The design is not signed off.** No level or revision
reached SIGNOFF PASS, and every miss is listed in `signoff/pending` with its
figure and cause:

- Both the base and ECO 2 miss the goals of one ack and one released
  signal per cycle (0.971 and 0.970). The base ended SIGNOFF OPEN with 26
  checks passed and ECO 2 SIGNOFF OPEN with 27, each missing only the two
  rates, and our own checks passed on both.
- ECO 2's sign-off was ended by the system's out-of-memory killer in that
  run, while a testbench build of another work tree ran beside it. It was
  run again alone in the same checkout and build folder on the same routed
  database (22:05 to 23:14), and the figures below come from that run.
- ECO 1 (ack flush) is not laid out: its patch adds 9,625 cells on the
  routed base against the limit of 250. Its RTL and testbench pass the
  design, bench, coverage and mutant checks (SIGNOFF PARTIAL). Its two runs
  added after the release (commit 961bceb) were checked in a clean checkout
  of that commit.

The first declaration of release 1.0, at commit f11dc54 (whole run of
15:12), had ECO 2's layout check failing on core_clk skew. The ECO stage's
fix (commit 0247cde) is in this run, and the skew is 31.6 ps. Both runs
are recorded in `runs/`.

## Targets and results

Figures come from the whole run of 2026-12-22 20:16 (commit 3e05c9e),
with ECO 2's sign-off run again alone in its checkout, recorded in
`runs/signoff.csv`, unless the table names another run. The base's RTL
froze at 6d39552 and its fence changed after the freeze at 0a5ce0e (see
`runs/`); the layout of the base is the one that the whole run of 02:08
(commit fd5aa20) and of 15:12 built, to the same figures. Timing and power rest on the
SRAMs' typical-only views (timing with a 10% derate), so every such figure
is an estimate.

| Target | Specification | Base | ECO 2 |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 800 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +5.3 ps (queue read data to the next queue read address); +5.2 ps in the flow's own extraction; -0.5 ps at placement with ideal clocks | +5.0 ps (the same loop); the revision's own final timing read -0.62 ps on a count of lane 2's signal queue in the crossbar, and +4.4 ps with the stage's repair on routed wires (runs of 2026-12-23) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.2 ps at FF, +21.8 ps at SS | +7.2 ps at FF, +21.8 ps at SS |
| Router DRC, sign-off DRC and LVS | no marker | 0 router violations; drc and lvs pass | 0 router violations in the ECO stage; drc and lvs pass |
| Drivers, loads, slew, port buffers | as specified | electrical check passes | passes |
| Constraints, exceptions, clock checks | as specified | pass, with the tripled time-outs (86 minutes) | pass |
| Equivalence, crossings, gate-level runs | as specified | pass | pass: the patched RTL against its synthesis (rtl), and that against the routed netlist, all 25,024 registers (equiv) |
| Acks per cycle | >= 1.0 | 0.971 (a waiting recheck takes one cycle in 32) | 0.971 |
| Released signals per cycle | >= 1.0 | 0.970 | 0.970 |
| Wait requests per cycle | >= 1.0 | 1.000 | 1.000 |
| Ack to wake-up, no contention | <= 12 cycles | 11 | 11 |
| Cells | about 80,000 placed | 90,219 synthesized (90,191 as sign-off counts them); 106,419 placed and routed | 89,396 synthesized |
| Outline | 1.5:1, 55% starting utilization | 344.79 x 229.77 um, 79,222 um2 (goal 79,200 to 79,250); 55.1% at synthesis, 59.6% routed | the base's |
| SLVT share | <= 25% of cells | 9.1% (9,660 of 106,419 cells), held by recovery after each repair | 9.1% (9,691 of 106,476 cells) |
| Clock tree (own limits) | insertion <= 450 ps, skew <= 60 ps | 323.9 ps, skew 32.0 ps at SS and 19.1 ps at FF; SRAMs 18 to 45 ps ahead at SS | 323.9 ps (least 292.4 ps), skew 31.6 ps at SS and 18.8 ps at FF |
| Signal layers | M1 to M7 | M2 to M7; routing check passes | routing check passes |
| Static IR drop | <= 3% per rail | 2.79% at most (19.5 mV) | 2.79% at most (19.5 mV) |
| Power | none set | 249 mW in the workload, 203 mW of it the SRAMs' stated figures | 249 mW in the workload |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30) and 100% (20 of 20) in control | 93.3% (28 of 30) and 100% (20 of 20) in control |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |

### ECO revisions

Each revision starts from the routed base database: macros, pins, power
grid and clock tree stay, new flops join existing clock leaves and scan
chains, unchanged cells are locked, and only touched nets are rerouted.
The patch is what the synthesized netlist of the patched RTL adds to and
removes from the base's; the disturbance is counted by comparing the
revision's routed DEF with the base's (fill cells apart).

| Figure | Limit | ECO 2 (spill flags) | ECO 1 (ack flush) |
|---|---|---|---|
| Patch on the base netlist | | 109 cells added, 59 removed, 0 cuts | 9,625 added, 6,464 removed, 4 of 18 cuts made |
| Cells added + cells moved | <= 250 | 129 + 0 = 129 | not laid out |
| Cells removed, resized | | 72, 0 | |
| Nets rerouted | | 244 of the base's | |
| Frozen ports, pins, outline, placement, clock tree | as the base | 7 of 7 items pass, with the 4 new flops and 72 removed cells as listed exceptions | |
| Own checks (scan shift, reset, layout, frozen list, revision mutants) | pass | scan shift, reset, layout (core_clk skew 31.6 ps at SS), frozen list (4 flops, 72 removed cells, none unlisted) and 6 of 6 revision mutants pass | revision mutants 7 of 7 caught |
| Revision tests on RTL and netlists | pass | 3 runs on the RTL, synthesized and routed netlists | 4 runs on the RTL (two added at commit 961bceb) |

ECO 2 adds the four flag flops and their logic (109 cells of the patch)
and 20 buffers of the stage's own repair. In the runs of release 1.0 the
patch and the repair varied by a few cells from run to run (112 and 27 in
the run of 15:12), because the patch script tried candidate nets in the
hash order of Python's sets. The stage now repeats. Four runs on the
release's routed base gave the same patch, 19 buffers of repair on
placement estimates and one of repair on routed wires, and the same routed
DEF to the byte (record of the repeating ECO stage in `runs/`). ECO 1's
patch rebuilds the cones
behind the fence decisions that the flush changes, because the routed base
has no net for most of them; three attempts and their figures are in
`runs/2026-12-22-1535-eco1-patch-trials.rst`.

## Status

Closed:

- RTL of every unit at full size with four lanes, 28 SRAM macros behind
  wrappers, clock gates, synchronizers and scan ports. The RTL froze at
  6d39552; the fence changed after it at 0a5ce0e for the failing setup,
  with a register stage on the connection table's writes, and for a lost
  free slot that a review run found.
- The specification, interface, floorplan, review table and integration
  notes in `doc/`, the two protocol models (`make model`, updated to the
  changed fence) and the Python reference model with its tests, which
  also model both ECO revisions.
- The testbench: twelve runs that pass on the RTL in Verilator and on the
  netlists, with 100% line and branch coverage and the mutant bars met. The
  review run covers the design review's DR-26, DR-27, DR-30 and DR-42.
- The flow at full size from synthesis to GDS: scan, clock tree with the
  SRAMs clocked ahead on their own buffers, scan chains stitched again leaf
  by leaf after the tree, repair at both corners with SLVT kept to setup
  repair and recovered after each step, global and detailed route with no
  overflow and no router violation, fill, extraction and the GDS merge.
  `make test` runs it through detailed routing and proves the routed
  netlist equal to the RTL.
- Setup and hold in every mode and corner on extracted wires, electrical
  rules, DRC, LVS, IR drop, gate-level simulation, equivalence, crossings
  and the timing audits of the base and ECO 2, in the whole run of 20:16.
- Our own checks of the routed base: scan shift through all 16 chains, a
  four-state reset check, and the outline, utilization, SLVT share and
  clock tree, all passing in the whole run of 20:16, and the same checks
  on ECO 2's layout, with its frozen list and revision mutants.
- Both ECO revisions as patches in `eco/` that make applies to a copy of
  the frozen RTL and testbench, with their own runs, mutants and sign-off
  configurations. The ECO stage lays a revision onto the routed base
  (`make eco-layout-NAME`).
- Hand-off views of the base and ECO 2: `make handoff` writes the GDS, LEF
  abstract, Liberty at SS, TT and FF (one corner a session), SPEF per
  corner, the netlist and the SDC by mode, and `make signoff` builds them
  for every laid-out revision.

Open, each listed in `signoff/pending` with its figure where a check
judges it:

- Ack and release rates of 0.971 and 0.970 per cycle: rechecks take one
  table read cycle in 32 under a saturating ack stream. Two forms of a side
  read of rechecks on the banks that acks leave free reached 1.000 in the
  workload but missed setup by 111 to 138 ps and were withdrawn. A third
  attempt cleared the rechecks that an ack's walk covers, which reached
  0.978 with the 32-cycle claim and 1.000 only with a 64-cycle claim and
  acks back within it, failed the starvation run there, and missed setup
  by 152.9 ps at placement (`runs/2026-12-22-2037-recheck-absorption-trial.rst`).
- ECO 1's patch: 10,538 cells against the limit of 250 (whole run of ceecd97), so the revision
  is not laid out and has no database or views.
- core_clk skew: 47.5 ps at SS in the whole run of ceecd97, within the
  60 ps limit but above release 1.0's 32.0 ps; the gate move trial was
  not kept (`runs/2026-12-23-0548-clock-skew.rst`).
- DR-43 of the design review (a recheck whose pick stays on a busy
  connection) is not fixed. The DR-43 run of the fence recheck bench
  (`make recheck-bench`) fails on it, where the busy connection's number
  is below the waiting one's.

There are no antenna rules in the kit, so no antenna repair runs. The
design is one level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs on every landing:

    make test

It runs the reference model's tests, the flow at full size through
detailed routing, the sign-off command's lock, design, bench, goal, mutant,
coverage and placement checks, the early sign-off of constraints and taps on the placed
DEF, the floorplan and scan check, the slack and router-violation checks
against `signoff/pending`, and the equivalence of the routed netlist with
the RTL. `make model` runs the two protocol models, and `make signoff`
(with `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) rebuilds the
base and each laid-out ECO revision to GDS, runs the whole sign-off and our
own checks on each side by side, checks the RTL, testbench, mutants and
patch count of a revision that is not laid out, and writes the hand-off
views. Both run outside CI; the whole run takes about two and a half
hours.

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD, KLayout's Python module, Python 3 with pytest, Rumur for the
models, and ImageMagick for `make layout-picture`. The synthesis, layout,
simulation and equivalence tools, their versions and which of them runs
each step are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `macros/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | self-checking top-level testbench, and the gate-level scan and reset benches in `tb/gate/` |
| `model/` | reference model and the two protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of the base and each ECO revision, locked limits and the pending list |
| `eco/` | each ECO revision's RTL and testbench patches, runs and cut points |
| `scripts/` | the project's own checks and the GDS merge |
| `doc/` | specification, interface, floorplan, review table, integration and verification notes |
| `runs/` | table and records of the runs that decided something |
| `tests/` | reference model tests and their cases |
