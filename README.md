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

The routed base from the flow of commit 568aaf0 (2026-12-28 19:45): the
fence on the west, four lane slices of SRAM columns, and the intake,
crossbar and arbiters in the north band.

## Status

The fence's walk list now prefetches with three reads a cycle, one of them
from the ack stage as a walk is posted, and keeps a second row for a walk
that a later ack updates in place, so acks and releases keep 31 in 32
cycles in whatever order the connections are acknowledged
(`runs/2026-12-28-1900-reordered-acks.rst`). The testbench's reordered
acks run, with seeds 1 to 4, gives 3,876 to 3,880 acks and write-throughs
in 4,000 cycles, and the pending walks run 3,877 to 3,879 (runs of
2026-12-28 on the RTL of 9906f7a, built without the C++ optimiser). The
flow of commit 568aaf0 meets setup (+3.00 ps) and hold (+7.96 ps) with no
router violation and 100,196 synthesized cells.

That RTL has had no whole sign-off yet, and ECO 2 has not been laid onto
it. The sign-off figures below come from the whole run of 2026-12-25 23:43
on the checkout of commit a5d6c9a, on the RTL of 0b81b58 (record
`runs/2026-12-25-2343-a5d6c9a-whole.rst`), and ECO 2's from its run on the
checkout of a0fc669 (same RTL and scripts), 2026-12-28 15:41 to 20:42. Figures are in
`runs/signoff.csv`. **The design is not signed off.**

- Base: SIGNOFF OPEN with 26 checks passed, only the two workload rate
  goals open (0.970 and 0.970 per cycle against 1.0, listed). Setup +4.0 ps
  and hold +8.1 ps. Our own checks all pass: scan shift through 16 chains,
  the four-state reset run, the layout check and the pending walks run
  (0.969 and 0.970 acks per cycle, 3,877 and 3,879 in 4,000 cycles).
- ECO 2 (spill flags): SIGNOFF OPEN with 27 checks passed, only the two
  workload rate goals open (listed), on the routed base of 0b81b58. Setup
  +4.2 ps and hold +8.1 ps, 163 cells placed against 250. Our own checks
  all pass: its 6 revision mutants are caught, the pending walks run on
  its copy, scan shift, the reset run, the layout check and the frozen
  list. The hand-off views of the base and of ECO 2 were written.
- ECO 1 (ack flush): design, bench, coverage and mutants pass (SIGNOFF
  PARTIAL), all 7 of its revision mutants are caught, and the pending
  walks run passes on its copy (3,877 and 3,879 acks in 4,000 cycles). Its
  patch adds 12,218 cells on the new base (4 cuts made) against the limit
  of 250 (listed), so its own checks fail on the count and it is not laid
  out.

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
| Setup at SS 0.63 V 100 C, 800 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +4.0 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.1 ps, the worst of both |
| Router DRC, sign-off DRC and LVS | no marker | 0 router violations; drc and lvs pass |
| Drivers, loads, slew, port buffers | as specified | electrical check passes |
| Constraints, exceptions, clock checks | as specified | sdc, constrained, exceptions and clocks pass, with the tripled time-outs |
| Equivalence, crossings, gate-level runs | as specified | equiv, rtl, crossings and gatesim pass |
| Acks per cycle | >= 1.0 | 0.970 |
| Released signals per cycle | >= 1.0 | 0.970 |
| Acks per cycle when every walk releases one signal and meets a pending descriptor, in any ack order | 31 in 32 (*Interface*) | 3,877 to 3,879 in 4,000 cycles in the pending walks run and 3,876 to 3,880 in the reordered acks run, seeds 1 to 4 (our own checks, on the RTL of 9906f7a) |
| Wait requests per cycle | >= 1.0 | 1.000 |
| Ack to wake-up, no contention | <= 12 cycles | 11 |
| Release of a passed descriptor under other connections' traffic | 96 cycles plus two per signal ahead (*Interface*) | 10 to 12 cycles in the starvation run's walker share part |
| Cells | about 80,000 placed | 96,756 synthesized; 114,082 placed and routed |
| Outline | 1.5:1, 55% starting utilization | 344.79 x 229.77 um, 79,222 um2 |
| SLVT share | <= 25% of cells | 9.8% (11,143 of 114,082 cells) |
| Clock tree (own limits) | insertion <= 450 ps, skew <= 60 ps | insertion 345.7 ps (least 300.9 ps), skew 44.8 ps at SS and 24.5 ps at FF; SRAMs 23.4 to 46.9 ps ahead at SS |
| Signal layers | M1 to M7 | routing check passes |
| Static IR drop | <= 3% per rail | 2.81% at most (19.7 mV) |
| Power | none set | 252 mW in the workload |
| Mutants | 85% of all, 70% in control | 93.3% (28 of 30) and 95% (19 of 20, one more proved equivalent) in control; the survivors are listed under Open |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches |

### ECO revisions

Each revision starts from the routed base database: macros, pins, power
grid and clock tree stay, new flops join existing clock leaves and scan
chains, unchanged cells are locked (a few may take a faster threshold
voltage in place), and only touched nets are rerouted.
The patch is what the synthesized netlist of the patched RTL adds to and
removes from the base's, and the disturbance is counted by comparing the
revision's routed DEF with the base's (fill cells apart).

The patch and stage figures come from the layouts of the whole run named
above, on the base of 0b81b58, and ECO 2's check results from its run on
the checkout of a0fc669 (Status).

| Figure | Limit | ECO 2 (spill flags) | ECO 1 (ack flush) |
|---|---|---|---|
| Patch on the base netlist | <= 250 added and moved | 159 cells added, 67 removed, 0 cuts | 12,218 cells added, 9,222 removed, 4 cuts made |
| ECO stage on the base | own timing met | met: +2.3 ps setup, +6.2 ps hold, 0 router violations; 163 cells added, 82 removed, 0 resized, 0 moved, 285 nets rerouted | not laid out |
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
- The fence keeps 31 acks in 32 cycles when every walk releases one
  signal and meets a pending descriptor, in any ack order: three prefetch
  reads a cycle and a second prefetched row (8745a9e, 9906f7a). The
  reordered acks run failed on the RTL of 0b81b58 (0.887 to 0.964 acks
  per cycle) and passes on 9906f7a, and the flow of 568aaf0 meets setup
  and hold (`runs/2026-12-28-1900-reordered-acks.rst`). Its whole sign-off
  is open (below).
- The specification, interface, floorplan, review table and integration
  notes in `doc/`, the two protocol models (`make model`, with the yield,
  the rotating pick and recheck absorption) and the Python reference model
  with its tests.
- The testbench: twelve runs, with the four parts above inside the
  starvation, resets and registers runs, passing on the RTL of 0b81b58 and
  on its netlists, and on the RTL of 9906f7a in the simulator. The pending
  walks run and the reordered acks run (seeds 1 to 4) stand outside the
  sign-off's twelve, run by `make pending-walks` on the base and
  `make pending-walks-NAME` on each revision's copy among our own checks.
  Both pass on the RTL of 9906f7a and on both revisions' copies of it. The fence recheck bench (`make recheck-bench`, six runs)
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
- The fence RTL of 9906f7a has had no whole sign-off: the base's sign-off
  and own checks, ECO 2 laid onto its routed base with a renewed frozen
  list, and ECO 1's patch count on it are still to run (`make signoff`).
- A walk that releases one signal reads two rows of its connection's
  list, and a queue bank gives one read a cycle. When for a while all
  walks come from lists in one bank, such as two connections of one bank
  acknowledged in turn, acks fall towards one in two cycles (DR-69). No
  run covers that case.
- The pending walks and reordered acks runs sit 0 to 5 acks above 31 in
  32 over their 4,000-cycle windows, since the rechecks' claims leave one
  cycle in 33. Both run among our own checks, outside the sign-off's
  twelve runs.
- The pipeline model leaves the walker's prefetch out, and no directed
  test aims at a prefetch of the tail slot, of a row in the write buffer
  or across a yield (DR-64, DR-72).
- ECO 1's patch: 12,218 cells against 250 on the base of a5d6c9a, so it
  is not laid out.
- Three mutants survive the sign-off's twelve runs. The first enqueue's
  claim with its wait count stuck at 31 (control) only makes that claim
  come early, and no run yet checks the 32-cycle spacing of first-enqueue
  claims. The write buffer's drain that ignores a prefetch of the same
  bank drops a row: the pending walks run catches it (20,338 errors when
  run by hand on the mutated RTL), but that run is not among the twelve
  that the mutant check uses. The third keeps the ack stage's forwarding hit
  of the held write out of reset; by our reading no run can see it, since
  the stage holds nothing in the cycle after a reset, but no proof was
  run.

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
views. Both run outside CI. In the run of 2026-12-25 the base's part took
2 h 32 min and ECO 1's 3 h 34 min. ECO 2's part, run alone on 2026-12-28,
took 4 h 35 min after its layout and 5 h 0 min with the hand-off views.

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
