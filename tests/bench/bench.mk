# FENCE RECHECK BENCH
# Directed runs of the fence's rechecks, built and run like the main bench.
# RECHECK_BENCH_RTL points the build at another copy of the RTL.
RECHECK_BENCH_BUILD ?= build/recheck_bench
RECHECK_BENCH_RTL   ?= rtl
RECHECK_BENCH_RUNS  ?= test=dr43 test=recheck_walk test=recheck_close test=full_stream test=emptied test=dr12
RECHECK_BENCH_DESIGN = $(RECHECK_BENCH_RTL)/swe_pkg.sv \
  $(filter-out %/swe_pkg.sv,$(sort $(wildcard $(RECHECK_BENCH_RTL)/*.sv))) $(filter macros/%,$(BENCH_DESIGN))

.PHONY: recheck-bench

recheck-bench:
	$(MAKE) --no-print-directory bench-verilator BENCH_TOP=fence_recheck_tb BENCH_FILES=tests/bench/files.f \
	  BENCH_BUILD=$(RECHECK_BENCH_BUILD) BENCH_DESIGN="$(RECHECK_BENCH_DESIGN)" BENCH_RUNS="$(RECHECK_BENCH_RUNS)"
