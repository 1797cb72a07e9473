# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_RUN = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS ?= 8
PNR_RUN = laypnr -threads $(PNR_THREADS) -no_splash -exit

# SIMULATION AND EQUIVALENCE
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
