SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := test

TOP := signal_wait_engine
CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/bench.mk
include tools/equivalence.mk

.PHONY: test function model-tests early slack equivalence signoff versions

# CONTINUOUS INTEGRATION
# Function checks first, since they need no layout, then the flow as far as
# it goes and the checks that read its results.
test: function model-tests place early floorplan-check slack equivalence

function:
	signoff run $(CONFIG) --only lock,design,bench,goals,mutants

model-tests:
	python3 -m pytest -q tests

early: $(FLOW_PLACED)
	signoff run $(CONFIG) --early $(FLOW_PLACED)

slack: $(FLOW_PLACED)
	python3 scripts/check_slack.py --report $(FLOW_BUILD)/place/timing.rpt --pending signoff/pending

# SIGN-OFF
signoff: $(FLOW_FINAL)
	signoff run $(CONFIG)

versions:
	@$(TOOL_VERSIONS)
