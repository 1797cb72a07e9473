source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
# Every stage from the clock tree on times the slow and the fast corner
# together, so that hold repair sees both.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# DESIGN
read_db $::env(STAGE_INPUT)
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The SDC gives port budgets against the tree's mean arrival once it exists.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Repair settings of the layout tool's own, kept with the tools.
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS)/repair.tcl }
