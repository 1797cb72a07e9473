SHELL := /bin/bash

ifndef SIM_RUN
include tools/tools.mk
endif

# TESTBENCH
# The same runs as the sign-off bench check, built once and run one by one.
# Run names join their plusargs with commas (test=random,seed=1).
BENCH_TOP     ?= signal_wait_engine_tb
BENCH_FILES   ?= tb/files.f
BENCH_DESIGN  ?= rtl/swe_pkg.sv $(filter-out rtl/swe_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeregfile_128x64.v \
                 macros/ICGx1_ASAP7_75t_L.v
BENCH_BUILD   ?= build/tb
BENCH_PERIOD  ?= 0.8
BENCH_THREADS ?= 4
BENCH_RUNS    ?= test=workload test=latency test=resets test=limits test=stalls test=registers \
                 test=directed test=model_cases test=random,seed=1 test=random,seed=2 test=starvation \
                 test=review

.PHONY: bench-verilator bench-sim

# A run passes when its last line other than figures and the simulator's
# own report is BENCH PASS, and no line reports a failure.
define bench_verdict
if grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' -e 'Assertion failed' $$log \
   || [ "$$(grep -v -e '^FIGURE ' -e '^- ' -e '^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
  verdict=FAIL; failed=$$((failed + 1)); \
else \
  verdict=PASS; \
fi
endef

bench-verilator:
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/verilator -o bench -j $(BENCH_THREADS) \
	  $(BENCH_DESIGN) -f $(BENCH_FILES) > $(BENCH_BUILD)/verilator/build.log 2>&1
	failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/verilator/run.$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/verilator/bench +$${run//,/ +} +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  $(bench_verdict); \
	  printf '%-24s %s %6d ms\n' $$run $$verdict $$took; \
	done; \
	printf 'bench: %d runs failed, %d ms in all\n' $$failed $$total; \
	[ $$failed -eq 0 ]

bench-sim:
	mkdir -p $(BENCH_BUILD)/sim
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/sim/run.$$run.log; \
	  $(SIM_RUN) --build-threads $(BENCH_THREADS) --threads 1 --timescale 1ns/1ps --top $(BENCH_TOP) \
	    --cache $(BENCH_BUILD)/sim/cache $(BENCH_DESIGN) -f $(BENCH_FILES) \
	    +$${run//,/ +} +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  $(bench_verdict); \
	  printf '%-24s %s\n' $$run $$verdict; \
	done; \
	printf 'bench: %d runs failed in the four-state simulator\n' $$failed; \
	[ $$failed -eq 0 ]
