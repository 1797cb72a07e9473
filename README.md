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

The routed block from the whole run of 2026-12-22 02:08 (commit fd5aa20):
the fence on the west, four lane slices of SRAM columns, and the intake,
crossbar and arbiters in the north band.

## Targets and results

Figures come from the whole run of `make signoff` started at 02:08 from a
clean checkout of commit fd5aa20 (flow to GDS, sign-off, own checks), whose
figures are recorded in `runs/signoff.csv`, unless the table names another
run. The fence's RTL changed after the freeze for the failing setup and the
review findings (commit 0a5ce0e, see `runs/`). Timing and power rest on the
SRAMs' typical-only views (timing with a 10% derate), so every such figure
is an estimate. **The design is not signed off**: the whole run ended with
SIGNOFF OPEN, 22 checks passed, and every miss is listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 800 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +5.3 ps (queue read data to the next queue read address); +5.2 ps in the flow's own extraction; -0.5 ps at placement with ideal clocks | whole run of 02:08 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.2 ps at FF, +21.8 ps at SS | same |
| Router DRC, sign-off DRC and LVS | no marker | 0 router violations; drc and lvs pass | same |
| Drivers, loads, slew, port buffers | as specified | electrical check passes | same |
| Constraints, exceptions, clock checks | as specified | timed out at the 60-minute default in this run; passed every item with the time-outs tripled (101 minutes) on the layout of the frozen RTL | same; audit run of 00:20 |
| Acks per cycle | >= 1.0 | 0.971 (a waiting recheck takes one cycle in 32) | same |
| Released signals per cycle | >= 1.0 | 0.970 | same |
| Wait requests per cycle | >= 1.0 | 1.000 | same |
| Ack to wake-up, no contention | <= 12 cycles | 11 | same |
| Cells | about 80,000 placed | 90,191 synthesized; 106,419 placed and routed | same |
| Outline | 1.5:1, 55% starting utilization | 344.79 x 229.77 um, 79,222 um2 (goal 79,200 to 79,250); 55.1% at synthesis, 59.9% routed | same |
| SLVT share | <= 25% of cells | 9.1% (9,660 of 106,419 cells), held by recovery after each repair | same, layout check |
| Clock tree (own limits) | insertion <= 450 ps, skew <= 60 ps | 323.9 ps, skew 32.0 ps at SS and 19.1 ps at FF; SRAMs 18 to 45 ps ahead at SS | same, layout check |
| Signal layers | M1 to M7 | M2 to M7; routing check passes | same |
| Static IR drop | <= 3% per rail | 2.79% at most (19.5 mV) | same |
| Power | none set | 249 mW in the workload, 203 mW of it the SRAMs' stated figures | same |
| Mutants | 26 of 30, 14 of 20 in control | passed, 93.3% and 100% in control | same |
| Coverage | 90% of lines and branches | 100% and 100% | same |

## Status

Closed:

- RTL of every unit at full size with four lanes, 28 SRAM macros behind
  wrappers, clock gates, synchronizers and scan ports. The RTL froze at
  6d39552; the fence changed after it at 0a5ce0e for the failing setup,
  with a register stage on the connection table's writes, and for a lost
  free slot that a review run found.
- The specification, interface, floorplan, review table and integration
  notes in `doc/`, the two protocol models (`make model`, updated to the
  changed fence) and the Python reference model with its tests.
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
  rules, DRC, LVS, IR drop, gate-level simulation, equivalence and
  crossings in the whole run.
- Our own checks of the routed design: scan shift through all 16 chains,
  a four-state reset check, and the outline, utilization, SLVT share and
  clock tree, all passing in the whole run of 02:08.
- Hand-off views: `make handoff` writes the LEF abstract, Liberty at SS,
  TT and FF (one corner a session), SPEF per corner, the netlist and the
  SDC by mode.

Open, each listed in `signoff/pending` with its figure where a check
judges it:

- Ack and release rates of 0.971 and 0.970 per cycle: rechecks take one
  table read cycle in 32 under a saturating ack stream. A side read of
  rechecks on the banks that acks leave free reached 1.000 in the workload
  but missed setup by 111 ps and was withdrawn.
- The timing audits behind sdc, constrained, exceptions and clocks need
  about 100 minutes; the whole run of 02:08 ran with the default time-out
  and they timed out. The configuration triples the time-outs again.
- Setup margin: +5.3 ps in sign-off, short of the 10 ps we aim for, and
  -0.5 ps at placement with ideal clocks.
- The ECOs: ECO 2 (spill flags) is laid onto the routed base by the ECO
  stage (`make eco-layout-eco2`) with 135 cells added, 72 removed and none
  moved, no router violation and -0.5 ps of setup on an untouched lane
  path; its sign-off and ECO 1's fence side are not done.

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
(with `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) rebuilds
everything to GDS and runs the whole sign-off and our own checks
(`make own-checks`). Both run outside CI.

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks and the GDS merge |
| `doc/` | specification, interface, floorplan, review table, integration and verification notes |
| `runs/` | table and records of the runs that decided something |
| `tests/` | reference model tests and their cases |
