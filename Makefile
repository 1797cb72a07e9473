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
include tools/checks.mk
include tools/equivalence.mk
include eco/eco.mk
include flow/eco.mk

.PHONY: test function model-tests early slack route-check equivalence signoff own-checks layout-check versions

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
SIGNOFF_LAYOUTS := $(TOP) $(ECO_NAMES)
ECO_GDS := $(foreach name,$(ECO_NAMES),$(ECO_BUILD)/$(name)/final/$(FLOW_DESIGN).gds)

.PHONY: $(addprefix signoff-,$(SIGNOFF_LAYOUTS)) $(addprefix own-checks-,$(ECO_NAMES)) handoff-all

signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	$(MAKE) --no-print-directory -j 3 $(addprefix signoff-,$(SIGNOFF_LAYOUTS))
	$(MAKE) --no-print-directory handoff-all
	@failed=0; for layout in $(SIGNOFF_LAYOUTS); do \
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
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) > $(SIGNOFF_RUNS)/$(TOP).log 2>&1 || run=$$?; \
	$(MAKE) --no-print-directory own-checks >> $(SIGNOFF_RUNS)/$(TOP).log 2>&1 || checks=1; \
	echo "signoff $$run own-checks $$checks" > $(SIGNOFF_RUNS)/$(TOP).status

$(addprefix signoff-,$(ECO_NAMES)): signoff-%: $(ECO_BUILD)/%/final/$(FLOW_DESIGN).gds $(ECO_BUILD)/%/design.json \
  $(ECO_BUILD)/%/disturbance.txt
	@echo "$@: log in $(SIGNOFF_RUNS)/$*.log"
	@run=0; checks=0; \
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_RUNS)/$*.log 2>&1 || run=$$?; \
	$(MAKE) --no-print-directory own-checks-$* >> $(SIGNOFF_RUNS)/$*.log 2>&1 || checks=1; \
	echo "signoff $$run own-checks $$checks" > $(SIGNOFF_RUNS)/$*.status

own-checks: gate-checks layout-check

layout-check: $(FLOW_FINAL)
	python3 scripts/check_layout.py --def $(FLOW_FINAL) --spef $(FLOW_BUILD)/final/$(TOP).spef \
	  --synth-results $(FLOW_BUILD)/synth/results.txt --settings flow/settings.tcl --out $(FLOW_BUILD)/layout_check

# A revision's own checks are the base's on its routed netlist and layout,
# and its [frozen] exceptions against the two layouts.
$(addprefix own-checks-,$(ECO_NAMES)): own-checks-%:
	status=0; \
	$(MAKE) --no-print-directory gate-checks NETLIST=$(ECO_BUILD)/$*/final/$(TOP).v CHECK_BUILD=$(ECO_BUILD)/$*/checks || status=1; \
	python3 scripts/check_layout.py --def $(ECO_BUILD)/$*/final/$(TOP).def --spef $(ECO_BUILD)/$*/final/$(TOP).spef \
	  --synth-results $(ECO_BUILD)/$*/synth/results.txt --settings flow/settings.tcl --out $(ECO_BUILD)/$*/layout_check || status=1; \
	python3 scripts/eco_frozen.py --base $(ECO_BASE_DEF) --eco $(ECO_BUILD)/$*/final/$(TOP).def --check signoff/$*.toml || status=1; \
	cat $(ECO_BUILD)/$*/disturbance.txt | grep -v '^#'; \
	exit $$status

handoff-all: $(FLOW_GDS) $(ECO_GDS)
	$(MAKE) --no-print-directory handoff
	$(foreach name,$(ECO_NAMES),$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO_BUILD)/$(name)/final/$(FLOW_DESIGN).odb HANDOFF_OUT=$(ECO_BUILD)/$(name)/handoff;)

versions:
	@$(TOOL_VERSIONS)
