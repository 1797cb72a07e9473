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

## Targets and results

FIGURES

## Status

STATUS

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
OpenROAD, Python 3 with pytest, and Rumur for the models. The synthesis,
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
