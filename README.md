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

The routed block from the run of 19:27 (commit cd58d2c): the fence on the
west, four lane slices of SRAM columns, and the intake, crossbar and
arbiters in the north band.

## Targets and results

The RTL is frozen at commit 6d39552. Figures come from the runs named in
the table, which `runs/` records. Commit 23af706 changes only the scan
outputs' port buffers; its CI run reads -47.2 ps of setup, +7.0 ps of hold
and no router violation in the flow's own extraction, and sign-off reads
-40.5 ps and +6.8 ps on it. Timing and power rest on the SRAMs'
typical-only views (timing with a 10% derate), so every such figure is an
estimate. **The design is not signed off**: the whole sign-off run of 19:29
ended with SIGNOFF FAIL, 21 checks passed, and every miss is listed in
`signoff/pending` or mended since (the scan-out port buffers).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 800 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | -40.9 ps, 324 of 53,437 endpoints, all on the fence's walker loop | sign-off of 19:29 on the routed run of 19:27, commit cd58d2c |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | met at both corners (+6.0 ps in the flow's reading) | same |
| Router DRC, sign-off DRC and LVS | no marker | 0 router violations; drc and lvs pass | same |
| Drivers, loads, slew, port buffers | as specified | electrical check passes on the layout of commit 23af706, which adds buffers on the 16 scan outputs that the run of 19:29 found without | sign-off of 20:19 (electrical and slack only) |
| Constraints, exceptions, clock checks | as specified | early sign-off of the placed DEF passes; on the routed block the timing audits did not finish within their 60-minute time-out | CI run of 23af706; sign-off of 19:29 |
| Acks per cycle | >= 1.0 | 0.971 (a waiting recheck takes one cycle in 32) | function check 19:11, commit dde7b90 |
| Released signals per cycle | >= 1.0 | 0.970 | same |
| Wait requests per cycle | >= 1.0 | 1.000 | same |
| Ack to wake-up, no contention | <= 12 cycles | 11 | same |
| Cells | about 80,000 placed | 89,710 synthesized; 118,521 placed and routed, fill and taps aside | synthesis 19:02; layout check of the CI run of 23af706 |
| Outline | 1.5:1, 55% starting utilization | 344.79 x 229.77 um, 79,222 um2; 55.0% at the frozen RTL's synthesis, 60.6% routed | same |
| SLVT share | <= 25% of cells | 19.2%; the run of 19:27 had 26.0%, over the limit | same, and layout check of the run of 19:27 |
| Clock tree (own limits) | insertion <= 450 ps, skew <= 60 ps | 369 ps, skew 56.2 ps at SS and 35.2 ps at FF; SRAMs 18 to 58 ps ahead at SS | same |
| Signal layers | M1 to M7 | M2 to M7; sign-off routing check passes | sign-off of 19:29 |
| Static IR drop | <= 3% per rail | 2.40% VDD, 2.79% VSS (19.7% and 29.6% on the first grid) | sign-off of 19:29 |
| Mutants | 26 of 30, 14 of 20 in control | passed, 3 survivors | function check 19:11 |
| Coverage | 90% of lines and branches | passed (100% and 100% before the starvation run) | same |

## Status

Closed:

- RTL of every unit at full size with four lanes, 28 SRAM macros behind
  wrappers, clock gates, synchronizers and scan ports. RTL freeze at
  6d39552, whose synthesis fills the fixed outline to 55.0%.
- The specification, interface, floorplan, review table and integration
  notes in `doc/`, the two protocol models (`make model`) and the Python
  reference model with its tests.
- The testbench: eleven runs that pass on the RTL in Verilator, with 100%
  line and branch coverage before the starvation run and the mutant bars
  met.
- The flow at full size from synthesis to GDS: scan, clock tree with the
  SRAMs clocked ahead on their own buffers, repair at both corners, global
  and detailed route with no overflow and no router violation, fill,
  extraction and the GDS merge. `make test` runs it through detailed
  routing and proves the routed netlist equal to the RTL.
- Our own checks of the routed design: scan shift through all 16 chains,
  a four-state reset check, and the outline, utilization, SLVT share and
  clock tree. Sign-off's own clock check judges skew at the port
  registers, so our check does not repeat it.

Open, each listed in `signoff/pending` with its figure where a check
judges it:

- Setup of the fence's walker loop, SRAM to SRAM, at -40.9 ps in sign-off. The
  spread of the fence SRAMs' clock arrivals costs these paths up to 25 ps.
- Ack and release rates of 0.971 and 0.970 per cycle: rechecks of equal
  PSNs take one table read cycle in 32 under a saturating ack stream. A
  second table read path would remove that cost.
- The routed block's timing audits (sdc, constrained, exceptions, clocks)
  ran out of time; the time-outs are now tripled for the next run.
- Review findings DR-26, DR-27 and DR-30 (*Design review*) are open and
  not yet tested.
- The SLVT share and the core_clk skew vary between runs whose layouts
  differ slightly: 26.0% and 57.6 ps in the run of 19:27, 19.2% and
  56.2 ps in the CI run of 23af706, against limits of 25% and 60 ps. Setup
  repair that may spend more area on the period buys the SLVT.

There are no antenna rules in the kit, so no antenna repair runs. The
design is one level, so flat timing across a hierarchy does not apply.
Timing views (LEF and Liberty) of the block are not written yet.

## Building and testing

The test command, which continuous integration runs on every landing:

    make test

It runs the sign-off command's lock, design, bench, goal, mutant and
coverage checks, the reference model's tests, the flow at full size through
detailed routing, the early sign-off of constraints and taps on the placed
DEF, the floorplan and scan check, the slack and router-violation checks
against `signoff/pending`, and the equivalence of the routed netlist with
the RTL. `make model` runs the two protocol models, and `make signoff`
rebuilds everything to GDS and runs the whole sign-off and our own checks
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
