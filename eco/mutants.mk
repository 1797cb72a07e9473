SHELL := /bin/bash

BUILD ?= build
ECO_MUTANT_BUILD := $(BUILD)/eco_mutants
ECO_MUTANT_THREADS ?= 4
ECO_MUTANT_ONLY ?= *
ECO_MUTANT_NAMES := $(patsubst tests/cases/eco_mutants/%/,%,$(sort $(dir $(wildcard tests/cases/eco_mutants/*/*.patch))))
ECO_MUTANT_TARGETS := $(addprefix eco-mutants-,$(ECO_MUTANT_NAMES))

# The mutant builds leave out the C++ optimiser, which takes most of the
# build time, while each mutant runs only the revision's own short tests.
ECO_MUTANT_BENCH_FLAGS ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: $(ECO_MUTANT_TARGETS)

# MUTANTS OF A REVISION
# Each mutant is a copy of rtl/ and tb/ with the revision's patches and then
# the mutant's own patch applied. It must fail at least one of the runs in
# eco/NAME/runs.txt. A mutant that does not build stops the target, because
# a broken mutant tells nothing about the tests. ECO_MUTANT_ONLY=NAME runs one
# mutant.
$(ECO_MUTANT_TARGETS): eco-mutants-%:
	@test -s eco/$*/runs.txt || { echo "$*: eco/$*/runs.txt lists no runs"; exit 1; }
	@runs=$$(grep -v -e '^#' -e '^[[:space:]]*$$' eco/$*/runs.txt | sed -e 's/^+//' -e 's/ +/,/g' | tr '\n' ' '); \
	survived=0; \
	for mutant in $(sort $(wildcard tests/cases/eco_mutants/$*/$(ECO_MUTANT_ONLY).patch)); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(ECO_MUTANT_BUILD)/$*/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r rtl tb $$copy/; \
	  for change in $(sort $(wildcard eco/$*/*.patch)) $$mutant; do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --silent \
	      --directory=$$copy --input=$(CURDIR)/$$change || { echo "$*: $$change does not apply to $$name"; exit 1; }; \
	  done; \
	  printf '+incdir+%s/tb\n%s/tb/signal_wait_engine_tb.sv\n' $$copy $$copy > $$copy/files.f; \
	  design="$$copy/rtl/swe_pkg.sv $$(ls $$copy/rtl/*.sv | grep -v '/swe_pkg.sv$$' | sort | tr '\n' ' ') \
	    macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeregfile_128x64.v macros/ICGx1_ASAP7_75t_L.v"; \
	  $(MAKE) --no-print-directory -f tools/bench.mk bench-verilator $(ECO_MUTANT_BENCH_FLAGS) \
	    BENCH_DESIGN="$$design" BENCH_FILES=$$copy/files.f BENCH_BUILD=$$copy/bench \
	    BENCH_THREADS=$(ECO_MUTANT_THREADS) BENCH_RUNS="$$runs" > $$copy/bench.txt 2>&1 \
	    && status=0 || status=$$?; \
	  if [ ! -x $$copy/bench/verilator/bench ]; then \
	    tail -5 $$copy/bench/verilator/build.log; echo "$*: mutant $$name did not build"; exit 1; \
	  fi; \
	  sed -n "s/^test=/$$name: test=/p" $$copy/bench.txt; \
	  if [ $$status -eq 0 ]; then \
	    echo "$*: mutant $$name survived"; survived=$$((survived + 1)); \
	  else \
	    echo "$*: mutant $$name caught"; \
	  fi; \
	done; \
	echo "$*: $$survived mutants survived"; \
	[ $$survived -eq 0 ]
