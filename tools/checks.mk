ifndef SIM_RUN
include tools/tools.mk
endif

# GATE-LEVEL CHECKS
# Both run on any netlist with stitched chains, the routed one by default
# (NETLIST=build/flow/place/signal_wait_engine.v for the placed one).
NETLIST       ?= build/flow/final/signal_wait_engine.v
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4
CHECK_SEED    ?= 1
CHECK_TIMEOUT ?= 1800

# CELL MODELS
# The kit's models are named for RVT. LVT and SLVT cells get renamed copies,
# and the LVT clock gate is left out of its copy because macros/ holds the
# project's own model of it.
CHECK_CELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_FILES := $(addprefix $(CHECK_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CHECK_OWN_CELLS  := macros/ICGx1_ASAP7_75t_L.v
CHECK_MODELS     := $(foreach vt,R L SL,$(CHECK_BUILD)/cells/asap7_$(vt).v) \
                    macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeregfile_128x64.v $(CHECK_OWN_CELLS)

$(CHECK_BUILD)/cells/asap7_%.v: $(CHECK_CELL_FILES)
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ \
	  $(foreach cell,$(basename $(notdir $(CHECK_OWN_CELLS))),| sed -e '/^module $(cell)\b/,/^endmodule/d') > $@

# Zero-delay simulation from an all-X start, with one thread so that runs
# repeat. A run that ends by its time limit fails.
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_RUN) --build-threads $(CHECK_THREADS) --threads 1 --seed $(CHECK_SEED) \
  --timescale 1ns/1ps -nospecify

define check_netlist
@test -f $(NETLIST) || { echo "$@: no netlist $(NETLIST)"; exit 1; }
endef

.PHONY: scan-shift reset-x gate-checks

gate-checks: scan-shift reset-x

# SCAN SHIFT
# The chains are traced from the netlist first. Their lengths and parities go
# to the testbench as an include, and the log must show every chain passing.
CHECK_CHAINS := $(shell sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/settings.tcl)

scan-shift: $(CHECK_MODELS)
	$(check_netlist)
	@mkdir -p $(CHECK_BUILD)/scan_shift
	python3 scripts/scan_chains.py trace $(NETLIST) --chains $(CHECK_CHAINS) --models $(CHECK_MODELS) \
	  --table $(CHECK_BUILD)/scan_shift/scan_chains.txt --include $(CHECK_BUILD)/scan_shift/scan_chains.svh
	@status=0; start=$$(date +%s); \
	$(CHECK_SIM) --top scan_shift_tb +incdir+$(CHECK_BUILD)/scan_shift $(CHECK_MODELS) $(NETLIST) \
	  tb/gate/scan_shift_tb.sv > $(CHECK_BUILD)/scan_shift/sim.log 2>&1 || status=$$?; \
	echo "scan shift: simulator exit $$status after $$(( $$(date +%s) - start )) s, log in $(CHECK_BUILD)/scan_shift/sim.log"; \
	python3 scripts/scan_chains.py verdict --table $(CHECK_BUILD)/scan_shift/scan_chains.txt \
	  --log $(CHECK_BUILD)/scan_shift/sim.log && [ $$status -eq 0 ]

# RESET
# Functional mode from an all-X start. The testbench judges the control
# outputs of each domain from the third rising edge of its clock after the
# reset falls, and its last line must be RESET X PASS.
reset-x: $(CHECK_MODELS)
	$(check_netlist)
	@mkdir -p $(CHECK_BUILD)/reset_x
	@status=0; start=$$(date +%s); log=$(CHECK_BUILD)/reset_x/sim.log; \
	$(CHECK_SIM) --top reset_x_tb $(CHECK_MODELS) $(NETLIST) tb/gate/reset_x_tb.sv > $$log 2>&1 || status=$$?; \
	echo "reset: simulator exit $$status after $$(( $$(date +%s) - start )) s, log in $$log"; \
	cat $$log; \
	if [ $$status -ne 0 ] || grep -q 'FAIL' $$log || [ "$$(tail -n 1 $$log)" != "RESET X PASS" ]; then \
	  echo "reset: FAIL"; exit 1; \
	fi; \
	echo "reset: PASS"
