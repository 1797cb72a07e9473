ifndef SYNTH_RUN
include tools/tools.mk
endif

FLOW_DESIGN := signal_wait_engine
FLOW_BUILD := build/flow
FLOW_LANES ?= 4
FLOW_SDC := constraints/func.sdc
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
FLOW_FLOORPLAN := $(FLOW_BUILD)/floorplan/$(FLOW_DESIGN).odb
FLOW_PLACED := $(FLOW_BUILD)/place/$(FLOW_DESIGN).def
FLOW_CTS := $(FLOW_BUILD)/cts/$(FLOW_DESIGN).odb
FLOW_GROUTE := $(FLOW_BUILD)/groute/$(FLOW_DESIGN).odb
FLOW_DROUTE := $(FLOW_BUILD)/droute/$(FLOW_DESIGN).odb
FLOW_FINAL := $(FLOW_BUILD)/final/$(FLOW_DESIGN).def
FLOW_GDS := $(FLOW_BUILD)/final/$(FLOW_DESIGN).gds

.PHONY: synth floorplan place cts groute droute final gds floorplan-check layout-picture

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or its command changes.
# Newer dates alone start a hash check, and the stage's stamp is touched
# when nothing changed, so that later stages see it as done.
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@hash=$$( { echo '$(3)'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	stamp=$(FLOW_BUILD)/$(1)/inputs.sha256; \
	if [ -f $@ ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; touch $@; \
	else \
	  rm -f $$stamp; echo "$(1): running, log in $(FLOW_BUILD)/$(1)/log.txt"; \
	  if { $(3); } > $(FLOW_BUILD)/$(1)/log.txt 2>&1; then echo "$$hash" > $$stamp; touch $@; \
	  else tail -20 $(FLOW_BUILD)/$(1)/log.txt; echo "$(1): failed"; exit 1; fi; \
	fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
SYNTH_ENV := DESIGN=$(FLOW_DESIGN) LANES=$(FLOW_LANES) SYNTH_DIR=$(FLOW_BUILD)/synth \
  SYNTH_THREADS=$(SYNTH_THREADS) SDC_FILE=$(FLOW_SDC) RTL_FILES="$(FLOW_RTL)"

synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(SYNTH_INPUTS)
	$(call run_stage,synth,$(SYNTH_INPUTS),env $(SYNTH_ENV) $(SYNTH_RUN))

# FLOORPLAN, POWER GRID AND SCAN SWAP
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) flow/settings.tcl flow/floorplan.tcl \
  flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk
FLOORPLAN_ENV := DESIGN=$(FLOW_DESIGN) FLOORPLAN_DIR=$(FLOW_BUILD)/floorplan \
  NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC)

floorplan: $(FLOW_FLOORPLAN)
$(FLOW_FLOORPLAN): $(FLOORPLAN_INPUTS)
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),env $(FLOORPLAN_ENV) $(PNR_RUN) flow/floorplan.tcl)

# PLACEMENT, SCAN CHAINS AND PICTURE
PLACE_INPUTS := $(FLOW_FLOORPLAN) $(FLOW_SDC) flow/settings.tcl flow/place.tcl \
  flow/scan_stitch.tcl flow/picture.tcl tools/tools.mk
PLACE_ENV := DESIGN=$(FLOW_DESIGN) PLACE_DIR=$(FLOW_BUILD)/place \
  FLOORPLAN_DB=$(FLOW_FLOORPLAN) SDC_FILE=$(FLOW_SDC)
PICTURE_ENV := QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_PLACED) \
  PICTURE=$(abspath $(FLOW_BUILD))/place/$(FLOW_DESIGN).png

place: $(FLOW_PLACED)
$(FLOW_PLACED): $(PLACE_INPUTS)
	$(call run_stage,place,$(PLACE_INPUTS),env $(PLACE_ENV) $(PNR_RUN) flow/place.tcl && env $(PICTURE_ENV) openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl)

# CLOCK TREE, ROUTING AND FINAL VIEWS
# Each stage reads the database of the one before and writes its own, with
# both corners loaded from the clock tree on.
STAGE_ENV = DESIGN=$(FLOW_DESIGN) SDC_FILE=$(FLOW_SDC) $(PNR_HOOK_ENV)
STAGE_COMMON := $(FLOW_SDC) flow/settings.tcl flow/read_design.tcl flow/reports.tcl flow/sram_clocks.tcl \
  flow/vt_recovery.tcl tools/tools.mk $(PNR_HOOK_FILES)

cts: $(FLOW_CTS)
$(FLOW_CTS): $(FLOW_PLACED) flow/cts.tcl flow/scan_order.tcl $(STAGE_COMMON)
	$(call run_stage,cts,$^,env $(STAGE_ENV) STAGE_DIR=$(FLOW_BUILD)/cts STAGE_INPUT=$(FLOW_BUILD)/place/$(FLOW_DESIGN).odb $(PNR_RUN) flow/cts.tcl)

groute: $(FLOW_GROUTE)
$(FLOW_GROUTE): $(FLOW_CTS) flow/groute.tcl $(STAGE_COMMON)
	$(call run_stage,groute,$^,env $(STAGE_ENV) STAGE_DIR=$(FLOW_BUILD)/groute STAGE_INPUT=$< $(PNR_RUN) flow/groute.tcl)

droute: $(FLOW_DROUTE)
$(FLOW_DROUTE): $(FLOW_GROUTE) flow/droute.tcl $(STAGE_COMMON)
	$(call run_stage,droute,$^,env $(STAGE_ENV) STAGE_DIR=$(FLOW_BUILD)/droute STAGE_INPUT=$< $(PNR_RUN) flow/droute.tcl)

final: $(FLOW_FINAL)
$(FLOW_FINAL): $(FLOW_DROUTE) flow/final.tcl $(STAGE_COMMON)
	$(call run_stage,final,$^,env $(STAGE_ENV) STAGE_DIR=$(FLOW_BUILD)/final STAGE_INPUT=$< $(PNR_RUN) flow/final.tcl)

# GDS
# The kit's cell layouts are merged into the routed DEF. The SRAMs have no
# layout in the kit and stay empty cells, black boxes to the decks.
gds: $(FLOW_GDS)
$(FLOW_GDS): $(FLOW_FINAL) scripts/gds_merge.py flow/settings.tcl
	$(call run_stage,gds,$^,python3 scripts/gds_merge.py --def $(FLOW_FINAL) --settings flow/settings.tcl --out $(FLOW_GDS))

# FLOORPLAN CHECK
floorplan-check: $(FLOW_PLACED)
	python3 scripts/check_floorplan.py --def $(FLOW_PLACED) --settings flow/settings.tcl

# LAYOUT PICTURE
# The README's picture of the routed block, made on request. The viewer
# leaves out cells smaller than a few pixels, so the picture is drawn large
# from the final DEF and scaled down here to a small palette image.
layout-picture: $(FLOW_FINAL)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_FINAL) PICTURE=$(abspath $(FLOW_BUILD))/final/$(FLOW_DESIGN).png \
	  openroad -no_init -no_splash -threads 4 -exit flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1
	convert $(FLOW_BUILD)/final/$(FLOW_DESIGN).png -resize 640x -colors 32 PNG8:doc/layout.png
