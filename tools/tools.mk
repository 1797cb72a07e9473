# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_RUN = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS ?= 8
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_HOOK_FILES = tools/hooks/cts.tcl tools/hooks/repair.tcl tools/hooks/route_repair.tcl
PNR_HOOK_ENV = PNR_HOOKS=tools/hooks

# SIMULATION AND EQUIVALENCE
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
