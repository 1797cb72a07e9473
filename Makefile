SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

TOP := signal_wait_engine
CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include model/model.mk
include tools/bench.mk
include tests/bench/bench.mk
include tools/checks.mk
include tools/equivalence.mk
include eco/eco.mk
include eco/mutants.mk
include flow/eco.mk

.PHONY: test function model-tests early slack route-check equivalence signoff own-checks layout-check pending-walks versions

# CONTINUOUS INTEGRATION
# The flow at full size through detailed routing, then the function checks
# and the checks that read the layout. The goals include the die area, which
# the placement check measures on the routed DEF.
test: model-tests final function early floorplan-check slack route-check equivalence

function: $(FLOW_FINAL)
	signoff run $(CONFIG) --only lock,design,bench,goals,mutants,coverage,placement

model-tests:
	python3 -m pytest -q tests

early: $(FLOW_PLACED)
	signoff run $(CONFIG) --early $(FLOW_PLACED)

slack: $(FLOW_PLACED)
	python3 scripts/check_slack.py --report $(FLOW_BUILD)/place/timing.rpt --pending signoff/pending

route-check: $(FLOW_FINAL)
	python3 scripts/check_slack.py --stage routed --report $(FLOW_BUILD)/final/timing.rpt \
	  --drc $(FLOW_BUILD)/droute/drc.rpt --pending signoff/pending

# SIGN-OFF
# Everything from a clean checkout to GDS, for the base and each ECO
# revision, then the sign-off command and the project's own checks on each
# of the three layouts side by side, and the hand-off views of each. It runs
# outside CI. SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_RUNS := $(BUILD)/signoff_runs
# The three runs share the machine's cores. At the full count each, they
# ran out of memory together and the base's run was ended by the system.
SIGNOFF_JOBS ?= 5
# A revision is laid out only once its patch on the base netlist is within
# the revision's cell limit and the ECO stage meets timing with it. The ack
# flush revision's patch is not within its limit (see the README), so its
# sign-off runs the checks that read its RTL and testbench, and its patch
# count is measured against the limit.
ECO_LAYOUTS ?= eco2
ECO_RTL_ONLY := $(filter-out $(ECO_LAYOUTS),$(ECO_NAMES))
ECO_CELL_LIMIT := 250
SIGNOFF_LAYOUTS := $(TOP) $(ECO_LAYOUTS)
ECO_GDS := $(foreach name,$(ECO_LAYOUTS),$(ECO_BUILD)/$(name)/final/$(FLOW_DESIGN).gds)

.PHONY: $(addprefix signoff-,$(SIGNOFF_LAYOUTS) $(ECO_RTL_ONLY)) $(addprefix own-checks-,$(ECO_NAMES)) $(addprefix pending-walks-,$(ECO_NAMES)) \
  $(addprefix eco-count-,$(ECO_NAMES)) handoff-all

signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	$(MAKE) --no-print-directory -j 3 $(addprefix signoff-,$(SIGNOFF_LAYOUTS) $(ECO_RTL_ONLY))
	$(MAKE) --no-print-directory handoff-all
	@failed=0; for layout in $(SIGNOFF_LAYOUTS) $(ECO_RTL_ONLY); do \
	  echo "$$layout: $$(grep -E '^SIGNOFF ' $(SIGNOFF_RUNS)/$$layout.log | tail -n 1)"; \
	  echo "$$layout: $$(cat $(SIGNOFF_RUNS)/$$layout.status)"; \
	  grep -q '^signoff 0 own-checks 0$$' $(SIGNOFF_RUNS)/$$layout.status || failed=1; \
	done; exit $$failed

# Each layout's run keeps its log and exit codes, so that one failing run
# stops neither the others nor the summary. The base's run starts as soon as
# its GDS is written, while the revisions are laid onto its database.
signoff-$(TOP): $(FLOW_GDS)
	@echo "$@: log in $(SIGNOFF_RUNS)/$(TOP).log"
	@run=0; checks=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_RUNS)/$(TOP).log 2>&1 || run=$$?; \
	$(MAKE) --no-print-directory own-checks >> $(SIGNOFF_RUNS)/$(TOP).log 2>&1 || checks=1; \
	echo "signoff $$run own-checks $$checks" > $(SIGNOFF_RUNS)/$(TOP).status

$(addprefix signoff-,$(ECO_LAYOUTS)): signoff-%: $(ECO_BUILD)/%/final/$(FLOW_DESIGN).gds $(ECO_BUILD)/%/design.json \
  $(ECO_BUILD)/%/disturbance.txt
	@echo "$@: log in $(SIGNOFF_RUNS)/$*.log"
	@run=0; checks=0; \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_RUNS)/$*.log 2>&1 || run=$$?; \
	$(MAKE) --no-print-directory own-checks-$* >> $(SIGNOFF_RUNS)/$*.log 2>&1 || checks=1; \
	echo "signoff $$run own-checks $$checks" > $(SIGNOFF_RUNS)/$*.status

# A revision that is not laid out: the checks of its RTL and testbench,
# its mutants, the cell count of its patch against the limit, and the
# pending walks run on its copy.
$(addprefix signoff-,$(ECO_RTL_ONLY)): signoff-%: $(ECO_BUILD)/%/design.json
	@echo "$@: log in $(SIGNOFF_RUNS)/$*.log"
	@run=0; checks=0; \
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage > $(SIGNOFF_RUNS)/$*.log 2>&1 || run=$$?; \
	$(MAKE) --no-print-directory eco-mutants-$* >> $(SIGNOFF_RUNS)/$*.log 2>&1 || checks=1; \
	$(MAKE) --no-print-directory eco-count-$* >> $(SIGNOFF_RUNS)/$*.log 2>&1 || checks=1; \
	$(MAKE) --no-print-directory pending-walks-$* >> $(SIGNOFF_RUNS)/$*.log 2>&1 || checks=1; \
	echo "signoff $$run own-checks $$checks" > $(SIGNOFF_RUNS)/$*.status

# The cells that a revision's patch adds on the base netlist, against the
# revision's limit on cells added and moved. A patch log without its count
# line fails.
$(addprefix eco-count-,$(ECO_NAMES)): eco-count-%: $(ECO_BUILD)/%/patch.txt
	@added=$$(sed -n 's/^eco_diff: patch [0-9]* removed, \([0-9]*\) added,.*/\1/p' $(ECO_BUILD)/$*/patch.log); \
	if [ -z "$$added" ]; then echo "$*: no patch count in $(ECO_BUILD)/$*/patch.log"; exit 1; fi; \
	echo "$*: the patch adds $$added cells on the base netlist (limit $(ECO_CELL_LIMIT) added and moved)"; \
	[ $$added -le $(ECO_CELL_LIMIT) ]

# Each check runs whatever another one reports, so that one failure stops
# none of the others.
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory gate-checks || status=1; \
	$(MAKE) --no-print-directory layout-check || status=1; \
	$(MAKE) --no-print-directory pending-walks || status=1; \
	exit $$status

# PENDING WALKS
# The testbench's runs in which every ack's walk releases one signal and then
# meets a pending descriptor, and which fail below 31 acks in 32 cycles. The
# pending walks run sends the acks in the order of their descriptors, the
# reordered acks run in an order drawn from its seed. They run among our own
# checks, outside the sign-off's twelve runs.
PENDING_WALK_RUNS := test=pending_walks test=reordered_acks,seed=1 test=reordered_acks,seed=2 \
                     test=reordered_acks,seed=3 test=reordered_acks,seed=4

pending-walks:
	$(MAKE) --no-print-directory -f tools/bench.mk bench-verilator BENCH_BUILD=$(BUILD)/pending_walks BENCH_RUNS="$(PENDING_WALK_RUNS)"

# The same runs on a revision's patched copy, built as its mutants are.
$(addprefix pending-walks-,$(ECO_NAMES)): pending-walks-%: $(ECO_BUILD)/%/design.json
	printf '+incdir+%s/tb\n%s/tb/signal_wait_engine_tb.sv\n' $(ECO_BUILD)/$* $(ECO_BUILD)/$* > $(ECO_BUILD)/$*/pending_walks.f
	$(MAKE) --no-print-directory -f tools/bench.mk bench-verilator $(ECO_MUTANT_BENCH_FLAGS) \
	  BENCH_BUILD=$(ECO_BUILD)/$*/pending_walks BENCH_RUNS="$(PENDING_WALK_RUNS)" BENCH_FILES=$(ECO_BUILD)/$*/pending_walks.f \
	  BENCH_DESIGN="$(ECO_BUILD)/$*/rtl/swe_pkg.sv $$(ls $(ECO_BUILD)/$*/rtl/*.sv | grep -v '/swe_pkg.sv$$' | sort | tr '\n' ' ') \
	    $(filter macros/%,$(BENCH_DESIGN))"

layout-check: $(FLOW_FINAL)
	python3 scripts/check_layout.py --def $(FLOW_FINAL) --spef $(FLOW_BUILD)/final/$(TOP).spef \
	  --synth-results $(FLOW_BUILD)/synth/results.txt --settings flow/settings.tcl --out $(FLOW_BUILD)/layout_check

# A revision's own checks are the base's on its routed netlist and layout,
# its [frozen] exceptions against the two layouts, its mutants and the
# pending walks run on its copy.
$(addprefix own-checks-,$(ECO_NAMES)): own-checks-%:
	status=0; \
	$(MAKE) --no-print-directory eco-mutants-$* || status=1; \
	$(MAKE) --no-print-directory pending-walks-$* || status=1; \
	$(MAKE) --no-print-directory gate-checks NETLIST=$(ECO_BUILD)/$*/final/$(TOP).v CHECK_BUILD=$(ECO_BUILD)/$*/checks || status=1; \
	python3 scripts/check_layout.py --def $(ECO_BUILD)/$*/final/$(TOP).def --spef $(ECO_BUILD)/$*/final/$(TOP).spef \
	  --synth-results $(ECO_BUILD)/$*/synth/results.txt --settings flow/settings.tcl --out $(ECO_BUILD)/$*/layout_check || status=1; \
	python3 scripts/eco_frozen.py --base $(ECO_BASE_DEF) --eco $(ECO_BUILD)/$*/final/$(TOP).def --check signoff/$*.toml || status=1; \
	cat $(ECO_BUILD)/$*/disturbance.txt | grep -v '^#'; \
	exit $$status

handoff-all: $(FLOW_GDS) $(ECO_GDS)
	$(MAKE) --no-print-directory handoff
	$(foreach name,$(ECO_LAYOUTS),$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO_BUILD)/$(name)/final/$(FLOW_DESIGN).odb HANDOFF_OUT=$(ECO_BUILD)/$(name)/handoff;)

versions:
	@$(TOOL_VERSIONS)
