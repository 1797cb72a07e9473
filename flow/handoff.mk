ifndef PNR_RUN
include tools/tools.mk
endif

# HAND-OFF VIEWS
# The same recipes serve the base and each ECO revision: name the routed
# database and the output folder, for example
#   make handoff HANDOFF_DB=build/eco1/final/signal_wait_engine.odb HANDOFF_OUT=build/eco1/handoff
HANDOFF_DB ?= $(FLOW_BUILD)/final/$(FLOW_DESIGN).odb
HANDOFF_GDS ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_OUT ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_LEF := $(HANDOFF_OUT)/$(FLOW_DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF_OUT)/$(FLOW_DESIGN).v
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(FLOW_DESIGN)_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(FLOW_DESIGN)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(FLOW_DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_OUT)/$(FLOW_DESIGN).gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) \
  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# The final stage writes its database along with the DEF that make follows.
ifeq ($(HANDOFF_DB),$(FLOW_BUILD)/final/$(FLOW_DESIGN).odb)
HANDOFF_SOURCE := $(FLOW_FINAL)
else
HANDOFF_SOURCE := $(HANDOFF_DB)
endif
HANDOFF_INPUTS := $(HANDOFF_SOURCE) flow/handoff.tcl flow/settings.tcl tools/tools.mk
HANDOFF_ENV := DESIGN=$(FLOW_DESIGN) HANDOFF_DB=$(HANDOFF_DB)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# A session of the layout tool on the routed database, with its log kept.
define handoff_session
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	@echo "handoff: $(1), log in $(HANDOFF_WORK)/$(1).log"
	@if ! env $(HANDOFF_ENV) $(2) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1; then \
	  tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed"; exit 1; fi
endef

# GDS
$(HANDOFF_OUT)/$(FLOW_DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

# ABSTRACT AND NETLIST
$(HANDOFF_LEF): $(HANDOFF_INPUTS)
	$(call handoff_session,lef,HANDOFF_CORNER=ss HANDOFF_LEF=$@)

$(HANDOFF_NETLIST): $(HANDOFF_INPUTS)
	$(call handoff_session,netlist,HANDOFF_CORNER=ss HANDOFF_NETLIST=$@)

# TIMING VIEWS AND PARASITICS
# Each corner is written in a session of its own. The timing views are
# written from a copy of the functional constraints without the port
# drivers, which the timing model would count into its arcs. The top gives
# its own drivers.
$(HANDOFF_WORK)/func_model.sdc: $(FLOW_SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_OUT)/$(FLOW_DESIGN)_%.lib $(HANDOFF_OUT)/$(FLOW_DESIGN)_%.spef: $(HANDOFF_WORK)/func_model.sdc $(HANDOFF_INPUTS)
	$(call handoff_session,corner_$*,HANDOFF_CORNER=$* HANDOFF_SDC_IN=$< \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(FLOW_DESIGN)_$*.spef HANDOFF_LIBERTY=$(HANDOFF_OUT)/$(FLOW_DESIGN)_$*.lib)

# CONSTRAINTS BY MODE
# Each mode's SDC is read as sign-off reads it, with its mode named, and
# written out with the port budgets resolved against the routed tree at SS.
$(HANDOFF_OUT)/$(FLOW_DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_OUT)/$(FLOW_DESIGN)_ss.spef $(HANDOFF_INPUTS)
	$(call handoff_session,sdc_$*,HANDOFF_CORNER=ss SIGNOFF_MODE=$* HANDOFF_SDC_IN=$< \
	  HANDOFF_SPEF_IN=$(HANDOFF_OUT)/$(FLOW_DESIGN)_ss.spef HANDOFF_SDC=$@)
