# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# gatesyn writes the RTL as a flat reference, and eqcheck proves the routed
# netlist against it in two steps that chain: the synthesized netlist
# against the RTL, with registers free, then the routed netlist against the
# synthesized one, register by register. Layout repair rebuilds cones of
# logic, and one step from the RTL to the placed netlist ended without a
# proof after 15 minutes, while the two steps take about 2. A netlist that
# is older than the RTL fails the first step, and a layout that is older
# than the synthesis fails the second.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Scan is held
# off, and the scan outputs, which the RTL ties low, are left out of every
# design.

EQUIV_NETLIST ?= build/flow/final/signal_wait_engine.v
EQUIV_SYNTH ?= build/flow/synth/signal_wait_engine.v
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_RTL := rtl/swe_pkg.sv $(filter-out rtl/swe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# JOB FILE
# Golden, candidate and the name of the job's report and log.
define equiv_job
echo "input_paths:"; \
echo "  - ['$(1)', 'ref/ref.v.boxes']"; \
echo "  - ['$(2)', 'ref/ref.v.boxes']"; \
echo "verilog_design1_top: 'signal_wait_engine'"; \
echo "verilog_design2_top: 'signal_wait_engine'"; \
echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
echo "clock: ['core_clk', 'cfg_clk']"; \
echo "control_rule: off"; \
echo "constants: {scan_en: 0, test_mode: 0}"; \
echo "threads: 4"; \
echo "budget_wall_s: 1800"; \
echo "report_json: '$(3).json'"; \
echo "log_file: '$(3).log'"
endef

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/synth $(EQUIV_DIR)/net
	gatesyn ref --top signal_wait_engine $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	python3 scripts/strip_ports.py $(EQUIV_SYNTH) $(EQUIV_DIR)/synth/synth.v --top signal_wait_engine --port scan_out
	python3 scripts/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/net.v --top signal_wait_engine --port scan_out
	@{ $(call equiv_job,ref/ref.v,synth/synth.v,synth); \
	  echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; } > $(EQUIV_DIR)/synth.yaml
	@{ $(call equiv_job,synth/synth.v,net/net.v,net); echo "registers: paired"; } > $(EQUIV_DIR)/net.yaml
	cd $(EQUIV_DIR) && eqcheck --config synth.yaml > synth.txt 2>&1 || { tail -20 synth.txt; exit 1; }
	@grep "Verdict" $(EQUIV_DIR)/synth.log | tail -1
	cd $(EQUIV_DIR) && eqcheck --config net.yaml > net.txt 2>&1 || { tail -20 net.txt; exit 1; }
	@grep "Verdict" $(EQUIV_DIR)/net.log | tail -1

comma := ,
