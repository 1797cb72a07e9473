# Signal and wait engine

The put-with-signal and remote-wait engine of an 800G HPC NIC, one per NIC.
A put carries a signal descriptor that may only take effect once the
transport has acknowledged the put's last payload packet. The fence unit
holds each descriptor in a per-connection queue until an ack update passes
its PSN, the lane crossbar steers released signals and remote wait requests
to four match lanes, and the lanes update the signal words, write them
through and wake the waiters whose conditions are met. The block is one flat
level, `signal_wait_engine`, in ASAP7 at 1.25 GHz with 28 SRAM macros.

![placed layout](doc/layout.png)

The placed block from the run of 15:50 (RTL d5023d5): the fence on the
west, four lane slices of SRAM columns, and the intake, crossbar and
arbiters in the north band.

## Targets and results

Figures are from the runs named below; the placement run is recorded in
`runs/`. Timing rests on the SRAMs' typical-only Liberty views with a 10%
derate, so every timing figure is an estimate. The design is not signed
off: no clock tree, routing or whole sign-off run exists yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 800 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | -1.7 ps after placement, ideal clocks | placement 15:50, RTL d5023d5 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | -3.5 ps at SS after placement, ideal clocks; FF not run | placement 15:50 |
| Port budgets, drivers, loads, exceptions | as specified | early sign-off: sdc, constrained, exceptions and taps pass | placement 14:37 |
| Acks per cycle | >= 1.0 | 0.993 | bench `test=workload`, function run 15:15, RTL d5023d5 |
| Released signals per cycle | >= 1.0 | 0.992 | same |
| Wait requests per cycle | >= 1.0 | 1.000 | same |
| Ack to wake-up, no contention | <= 12 cycles | 11 | bench `test=latency`, same run |
| Cells | about 80,000 placed | 93,093 synthesized, 101,941 placed with taps and scan | synthesis 15:29, placement 15:50 |
| Outline | 1.5:1, 55% starting utilization | 344.79 x 229.77 um, 58.9% placed | placement 15:50 |
| SLVT share | <= 25% of cells | 17.5% | placement 15:50 |
| Signal layers | M1 to M7 | M2 to M7 set for routing; not routed | |
| Static IR drop | <= 3% per rail | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | mutant check 15:36, commit a56c8e5 |
| Coverage | 90% of lines and branches | not run | |

## Status

Closed:

- RTL of every unit at full size with four lanes, 28 SRAM macros behind
  wrappers, clock gates, synchronizers and scan ports.
- The specification, interface, floorplan, review table and integration
  notes in `doc/`, the two protocol models (`make model` passes both) and
  the Python reference model with its tests.
- The testbench: ten runs that pass on the RTL in Verilator and in the
  four-state simulator.
- Synthesis, floorplan, power grid, scan insertion and stitching, and
  placement at full size, with the early sign-off of constraints and taps,
  the floorplan and scan check, and equivalence of the placed netlist with
  the RTL.

Open, each listed in `signoff/pending` with its figure:

- Ack and signal rates of 0.993 and 0.992 per cycle against 1.0. The
  fence's descriptor intake still loses 31 cycles in 8,192.
- Setup slack of -1.7 ps and hold slack of -3.5 ps at placement, before
  the clock tree and hold repair.
- Clock tree, routing, GDS, the whole sign-off run in both modes, coverage,
  the scan shift simulation, the four-state reset check and the IR
  analysis have not been run. The outline is not frozen yet.

The design is one level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs on every landing:

    make test

It runs the sign-off command's lock, design, bench and mutant checks, the
reference model's tests, the flow at full size as far as it goes
(synthesis, floorplan, power grid, scan, placement), the early sign-off of
constraints and taps on the placed DEF, the floorplan and scan check, the
slack check against `signoff/pending`, and the equivalence of the last
netlist with the RTL. `make model` runs the two protocol models (outside
CI). `make signoff` runs the whole sign-off (outside CI).

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD, Python 3 with pytest, Rumur for the models, and ImageMagick for
`make layout-picture`. The synthesis,
layout, simulation and equivalence tools, their versions and which of them
runs each step are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `macros/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the two protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, review table, integration and verification notes |
| `runs/` | table and records of the runs that decided something |
| `tests/` | reference model tests and their cases |
