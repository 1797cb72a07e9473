BUILD ?= build
ECO_BUILD := $(BUILD)/eco
ECO_NAMES := $(patsubst eco/%/,%,$(sort $(dir $(wildcard eco/*/*.patch))))
ECO_SOURCE_TARGETS := $(addprefix eco-source-,$(ECO_NAMES))
ECO_SYNTH_TARGETS := $(addprefix eco-synth-,$(ECO_NAMES))

.PHONY: $(ECO_SOURCE_TARGETS) $(ECO_SYNTH_TARGETS)

# PATCHED COPY
# The frozen rtl/ and tb/ stay as they are. Each revision is a copy of both
# with the revision's patches applied in name order. A patch that needs fuzz
# or leaves a rejected hunk stops the copy, because it was written against
# other sources.
$(ECO_SOURCE_TARGETS): eco-source-%:
	rm -rf $(ECO_BUILD)/$*/rtl $(ECO_BUILD)/$*/tb
	mkdir -p $(ECO_BUILD)/$*
	cp -r rtl tb $(ECO_BUILD)/$*/
	for change in $(sort $(wildcard eco/$*/*.patch)); do \
	  echo "$*: applying $$change"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --directory=$(ECO_BUILD)/$* --input=$(CURDIR)/$$change || exit 1; \
	done

# SYNTHESIS OF THE PATCHED COPY
# The same script, constraints and file list as the base, read from the copy.
$(ECO_SYNTH_TARGETS): eco-synth-%: eco-source-%
	mkdir -p $(ECO_BUILD)/$*/synth
	env DESIGN=$(FLOW_DESIGN) LANES=$(FLOW_LANES) SYNTH_DIR=$(ECO_BUILD)/$*/synth \
	  SYNTH_THREADS=$(SYNTH_THREADS) SDC_FILE=$(FLOW_SDC) \
	  RTL_FILES="$(addprefix $(ECO_BUILD)/$*/,$(FLOW_RTL))" \
	  $(SYNTH_RUN) > $(ECO_BUILD)/$*/synth/log.txt 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$*/synth/log.txt; echo "$*: synthesis failed"; exit 1; }
	grep -E '^(cells|registers|area) ' $(ECO_BUILD)/$*/synth/results.txt
