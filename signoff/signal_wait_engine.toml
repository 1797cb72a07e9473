include = "signoff/signal_wait_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/signal_wait_engine.v"
def = "build/flow/final/signal_wait_engine.def"
gds = "build/flow/final/signal_wait_engine.gds"

# MACROS
# The register file's shipped model has other ports than its views, and the
# fakeram models OR a write into the old word, so every macro takes the
# project's own model.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Macro powers are the specification's figures for the IR analysis.
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
