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
# Everything from a clean checkout to GDS, then the sign-off command and the
# project's own checks of the routed design. It runs outside CI.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: $(FLOW_GDS)
	status=0; signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=$$?; $(MAKE) own-checks || status=1; exit $$status

own-checks: gate-checks layout-check

layout-check: $(FLOW_FINAL)
	python3 scripts/check_layout.py --def $(FLOW_FINAL) --spef $(FLOW_BUILD)/final/$(TOP).spef \
	  --synth-results $(FLOW_BUILD)/synth/results.txt --settings flow/settings.tcl --out $(FLOW_BUILD)/layout_check

versions:
	@$(TOOL_VERSIONS)
