ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE_NETLIST = $(ECO_BASE)/synth/$(FLOW_DESIGN).v
ECO_BASE_CHOICES = $(ECO_BASE)/synth/choices.txt
ECO_BASE_DB = $(ECO_BASE)/droute/$(FLOW_DESIGN).odb
ECO_BASE_DEF = $(ECO_BASE)/droute/$(FLOW_DESIGN).def
ECO_BASE_ROUTED = $(ECO_BASE)/final/$(FLOW_DESIGN).v
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LEFS = $(wildcard $(ECO_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ECO_PLATFORM)/lef/$(macro).lef)
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PRECIOUS: $(ECO_BUILD)/%/synth/$(FLOW_DESIGN).v $(ECO_BUILD)/%/patch.txt $(ECO_BUILD)/%/design.json \
  $(ECO_BUILD)/%/layout/$(FLOW_DESIGN).odb $(ECO_BUILD)/%/final/$(FLOW_DESIGN).def \
  $(ECO_BUILD)/%/final/$(FLOW_DESIGN).gds $(ECO_BUILD)/%/disturbance.txt

# The base synthesis and detailed route leave these beside their targets.
$(FLOW_BUILD)/synth/choices.txt: $(FLOW_NETLIST) ;
$(FLOW_BUILD)/droute/$(FLOW_DESIGN).def: $(FLOW_DROUTE) ;
$(FLOW_BUILD)/final/$(FLOW_DESIGN).v: $(FLOW_FINAL) ;

# SYNTHESIS ALIKE
# The patched copy is synthesized with the base's choices, so that unchanged
# operators come out as they were built for the routed base.
$(ECO_BUILD)/%/synth/$(FLOW_DESIGN).v: $(ECO_BASE_CHOICES) $(SYNTH_INPUTS) $(wildcard eco/*/*.patch)
	$(MAKE) --no-print-directory eco-synth-$* SYNTH_LIKE=$(abspath $(ECO_BASE_CHOICES))

# The sign-off of a revision reads its patched RTL and testbench, and runs
# the revision's own tests after the base's.
$(ECO_BUILD)/%/design.json: design.json $(ECO_BUILD)/%/synth/$(FLOW_DESIGN).v eco/%/runs.txt scripts/eco_design.py
	python3 scripts/eco_design.py --design design.json --copy $(ECO_BUILD)/$* --runs eco/$*/runs.txt --out $@

# PATCH
# Only nets that the routed base still has are reused, since repair renames
# some nets of the netlist, and each is proved against the routed netlist,
# since repair can also give a name to another function. Matches are proved
# in parallel solver sessions.
# Each proof is bounded by solver effort, so that the patch is the same
# under any load and any number of jobs. The longest proof of ECO 2 took
# 35 million resource units, about 12 s. A session that runs past the guard
# stops the run.
ECO_PROOF_JOBS := 2
ECO_PROOF_LIMITS := --proof-resources 100000000 --proof-conflicts 100000 --proof-guard 900

# A revision whose change feeds large cones lists its cut points in
# eco/NAME/cuts.txt, so that only the gates at each cut are added.
$(ECO_BUILD)/%/patch.txt: $(ECO_BUILD)/%/synth/$(FLOW_DESIGN).v $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(ECO_BASE_ROUTED) scripts/eco_diff.py \
  $(wildcard eco/*/cuts.txt)
	python3 scripts/eco_diff.py --base $(ECO_BASE_NETLIST) --eco $< --layout $(ECO_BASE_DEF) --layout-netlist $(ECO_BASE_ROUTED) \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) $(ECO_PROOF_LIMITS) --jobs $(ECO_PROOF_JOBS) \
	  $(if $(wildcard eco/$*/cuts.txt),--cuts eco/$*/cuts.txt) --out $@ | tee $(ECO_BUILD)/$*/patch.log

# LAYOUT
# The patch is laid onto the routed base before its final stage, and the
# final stage of the flow then runs on the revision's own database. Both
# run with a fixed number of threads, whatever make is given, so that a
# revision's layout does not depend on the machine it runs on.
ECO_THREADS := 8
$(ECO_BUILD)/%/layout/$(FLOW_DESIGN).odb $(ECO_BUILD)/%/final/$(FLOW_DESIGN).def: override PNR_THREADS = $(ECO_THREADS)

$(ECO_BUILD)/%/layout/$(FLOW_DESIGN).odb: $(ECO_BUILD)/%/patch.txt $(ECO_BASE_DB) flow/eco.tcl $(STAGE_COMMON) \
  tools/hooks/eco_route_repair.tcl
	@mkdir -p $(@D)
	@echo "$*: layout, log in $(@D)/log.txt"
	env $(STAGE_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(ECO_BASE_DB) ECO_PATCH=$< \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

$(ECO_BUILD)/%/final/$(FLOW_DESIGN).def: $(ECO_BUILD)/%/layout/$(FLOW_DESIGN).odb flow/final.tcl $(STAGE_COMMON)
	@mkdir -p $(@D)
	@echo "$*: final, log in $(@D)/log.txt"
	env $(STAGE_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$< \
	  $(PNR_RUN) flow/final.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

$(ECO_BUILD)/%/final/$(FLOW_DESIGN).gds: $(ECO_BUILD)/%/final/$(FLOW_DESIGN).def scripts/gds_merge.py flow/settings.tcl
	python3 scripts/gds_merge.py --def $< --settings flow/settings.tcl --out $@

# DISTURBANCE
$(ECO_BUILD)/%/disturbance.txt: $(ECO_BUILD)/%/final/$(FLOW_DESIGN).def $(ECO_BASE_DEF) scripts/eco_disturbance.py
	python3 scripts/eco_disturbance.py --base $(ECO_BASE_DEF) --eco $< --out $@


# The revision's own final timing must meet setup and hold, and its route
# must be clean, as the base's must in the route check.
eco-layout-%: $(ECO_BUILD)/%/disturbance.txt $(ECO_BUILD)/%/design.json
	@cat $<
	python3 scripts/check_slack.py --stage routed --report $(ECO_BUILD)/$*/final/timing.rpt \
	  --drc $(ECO_BUILD)/$*/layout/drc.rpt --pending signoff/pending

eco-gds-%: $(ECO_BUILD)/%/final/$(FLOW_DESIGN).gds
	@true
