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

The routed base from the whole run of 2026-12-24 18:08 (commit 1724636):
the fence on the west, four lane slices of SRAM columns, and the intake,
crossbar and arbiters in the north band.

## Status

The fence now prefetches the row after a waiting walk's head, so that a
walk that releases one signal and ends on a pending descriptor takes one
cycle (`runs/2026-12-24-1700-walker-prefetch.rst`). The base is laid out
anew on that RTL. Its figures come from the whole run of `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 1724636 with an
empty home folder, started 2026-12-24 18:08, whose base run ended by
21:08 and ECO 1's by 21:58 (record `runs/2026-12-24-1808-1724636-whole.rst`).
ECO 2's run in it had not ended at the time of writing. The ECO table
below still gives the revisions' figures on the earlier base (records
`runs/2026-12-23-2303-de183bc-whole.rst` and
`runs/2026-12-24-0433-7b741d6-eco2.rst`). The commits after 1724636 change
ECO 2's frozen list, ECO 1's mutant patch, the pending list, the own-checks
target, this README, the layout picture and the run records. Figures are in `runs/signoff.csv`. **The design is not signed off.**

- Base: SIGNOFF OPEN with 26 checks passed, only the two rate goals open
  (0.970 and 0.970 per cycle, listed). Our own checks: outline,
  utilization, SLVT share and clock tree pass, and the pending walks run
  fails (0.939 and 0.930 acks per cycle against 0.969, listed). The
  gate-level scan shift and four-state reset checks did not run in it,
  because make stopped at the failing pending walks run; run afterwards
  by hand on that run's final netlist (`make gate-checks` in the same
  checkout, 21:30), both pass. The own checks now run each whatever the
  others report.
- ECO 2 (spill flags): laid onto the new routed base. Of its sign-off, size,
  placement, structure, design, crossings, lvs, grid, electrical,
  parasitics, slack and corners pass, and frozen failed on the list of the
  old base's removed cells (62 changes not listed, 69 stale names). The
  list is renewed at e684d73 from the two layouts of this run, and its own
  check passes on them. The other checks had not reported.
- ECO 1 (ack flush): design, bench, coverage and mutants pass (SIGNOFF
  PARTIAL). Its revision mutant for the walker override did not apply to
  the new RTL and stopped its mutant target; the patch is renewed at
  e667a30, where the mutant is caught. Its patch adds 11,464 cells on the
  new base (4 cuts made) against the limit of 250, so it is not laid out
  (9,491 on the old base).

Every miss that a check of those runs judges is listed in `signoff/pending`
with its figure, and the others are under Open below. Earlier
releases build from their commits with `make signoff SIGNOFF_FLAGS=--record`
in a clean checkout: release 1.1 at ceecd97 and release 1.0 at 3e05c9e,
each with its record in `runs/`.

## Targets and results

Figures come from the whole run named above. Timing and power rest on the
SRAMs' typical-only views (timing with a 10% derate), so every such figure
is an estimate.

| Target | Specification | Base |
|---|---|---|
| Setup at SS 0.63 V 100 C, 800 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +1.0 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.4 ps, the worst of both |
| Router DRC, sign-off DRC and LVS | no marker | 0 router violations; drc and lvs pass |
| Drivers, loads, slew, port buffers | as specified | electrical check passes |
| Constraints, exceptions, clock checks | as specified | sdc, constrained, exceptions and clocks pass, with the tripled time-outs |
| Equivalence, crossings, gate-level runs | as specified | equiv, rtl, crossings and gatesim pass |
| Acks per cycle | >= 1.0 | 0.970 |
| Released signals per cycle | >= 1.0 | 0.970 |
| Wait requests per cycle | >= 1.0 | 1.000 |
| Ack to wake-up, no contention | <= 12 cycles | 11 |
| Release of a passed descriptor under other connections' traffic | 96 cycles plus two per signal ahead (*Interface*) | 10 to 12 cycles in the starvation run's walker share part |
| Cells | about 80,000 placed | 94,814 synthesized; 112,715 placed and routed |
| Outline | 1.5:1, 55% starting utilization | 344.79 x 229.77 um, 79,222 um2 |
| SLVT share | <= 25% of cells | 8.8% (9,948 of 112,715 cells) |
| Clock tree (own limits) | insertion <= 450 ps, skew <= 60 ps | insertion 336.3 ps (least 292.1 ps), skew 44.2 ps at SS and 22.7 ps at FF; SRAMs 23.8 to 48.6 ps ahead at SS |
| Signal layers | M1 to M7 | routing check passes |
| Static IR drop | <= 3% per rail | 2.81% at most (19.7 mV) |
| Power | none set | 251 mW in the workload |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30) and 95% (19 of 20) in control; the control survivor (the first enqueue's claim with its count stuck at 31) is listed under Open |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches |

### ECO revisions

Each revision starts from the routed base database: macros, pins, power
grid and clock tree stay, new flops join existing clock leaves and scan
chains, unchanged cells are locked (a few may take a faster threshold
voltage in place), and only touched nets are rerouted.
The patch is what the synthesized netlist of the patched RTL adds to and
removes from the base's, and the disturbance is counted by comparing the
revision's routed DEF with the base's (fill cells apart).

The figures in this table come from the revisions' runs on the base before
the prefetch (commits de183bc and 7b741d6).

| Figure | Limit | ECO 2 (spill flags) | ECO 1 (ack flush) |
|---|---|---|---|
| Patch on the base netlist | <= 250 added and moved | 120 cells added, 62 removed, 0 cuts | 9,491 cells added, 8,296 removed, 3 of 18 cuts made |
| ECO stage on the base | own timing met | met: +3.4 ps setup, +4.4 ps hold, 0 router violations; 130 cells added, 72 removed, 28 resized (threshold voltage), 0 moved, 267 nets rerouted | not laid out |
| RTL, testbench, coverage and mutants | pass | design, bench, coverage and mutants pass; 6 of 6 revision mutants caught | design, bench, coverage and mutants pass; 7 of 7 revision mutants caught |

ECO 2's patch adds the four flag flops and a select at the read hold
register, which lengthens the read multiplexer's path to bit 3 by a gate.
The stage's repair frees only new cells and touched nets, so it now gives
the gates of paths still under its margin the SLVT cell of the same
footprint, which moves no wire and no cell, and puts a new load on an
input port's net behind the port's buffer
(`runs/2026-12-24-0433-7b741d6-eco2.rst`). ECO 1's patch
rebuilds the cones behind the fence decisions that the flush changes,
because the routed base has no net for most of them
(`runs/2026-12-22-1535-eco1-patch-trials.rst`).

## Closed and open

Closed:

- RTL of every unit at full size with four lanes, 28 SRAM macros behind
  wrappers, clock gates, synchronizers and scan ports.
- The fence's walker yields to waiting walks when a claim would hold it,
  the recheck pick rotates past busy connections (DR-43), acks sampled
  before the readies rise are dropped, and the register port no longer
  answers the first request after its reset with an abandoned close's
  data. Each has a part of the testbench that fails on the RTL before the
  mend, and the ack flush revision's variants (`runs/2026-12-23-2220-fence-repair.rst`).
- The specification, interface, floorplan, review table and integration
  notes in `doc/`, the two protocol models (`make model`, with the yield,
  the rotating pick and recheck absorption) and the Python reference model
  with its tests.
- The testbench: twelve runs, with the four parts above inside the
  starvation, resets and registers runs, passing on the RTL of de183bc and
  on its netlists. The pending walks run is the testbench's thirteenth,
  outside the sign-off's twelve, run by `make pending-walks` among our own
  checks, and fails (Open). The fence recheck bench (`make recheck-bench`, six runs)
  passes, its DR-43 run included; it is not part of the sign-off
  configuration.
- The flow from synthesis to GDS, with scan, the clock tree, repair at both
  corners, routing with no overflow and no router violation, fill,
  extraction and the GDS merge. `make test` runs it through detailed
  routing and proves the routed netlist equal to the RTL.
- Hand-off views of the base: `make handoff` writes the GDS, LEF abstract,
  Liberty at SS, TT and FF (one corner a session), SPEF per corner, the
  netlist and the SDC by mode.

Open, each listed in `signoff/pending` where a check judges it:

- Ack and release rates of 0.970 and 0.970 per cycle against 1.0:
  rechecks take one table read cycle in 32 under a saturating ack stream.
  Four attempts are recorded in `runs/`.
- Where every ack's walk releases one signal and then meets a pending
  descriptor, acks and releases run at 0.939 and 0.930 per cycle against
  0.969, because the single prefetch port cannot make up a lost cycle. The
  pending walks run fails, so the base's own checks fail on it. It runs on
  the base's RTL only, not on the revisions' copies.
- The pipeline model leaves the walker's prefetch out, and no directed
  test aims at a prefetch of the tail slot, of a row in the write buffer
  or across a yield.
- ECO 2's sign-off on the new base had not ended at the time of writing (above).
- ECO 1's patch: 9,491 cells against 250, so it is not laid out.
- core_clk skew: 44.2 ps at SS, within the 60 ps limit.
- A control mutant survives the testbench: the first enqueue's claim with
  its wait count stuck at 31, which only makes that claim come early. No
  run yet checks the 32-cycle spacing of first-enqueue claims.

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
