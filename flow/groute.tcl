set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] read_design.tcl]
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
file delete -force $out_dir/timing.rpt

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt

# SRAM CLOCKS ON GLOBAL ROUTES
# The SRAM clock buffers are fed again from the tree nets that the global
# route's wires favour, since placement estimates spread the SRAM clock advances over
# 40 ps.
global_route -start_incremental
source [file join [file dirname [info script]] sram_clocks.tcl]
tune_sram_clocks global_routing $out_dir/macro_clocks.txt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# SLVT RECOVERY
source [file join [file dirname [info script]] vt_recovery.tcl]
recover_slvt $slvt_floor $slvt_budget

# LEGALIZE
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_after_repair.rpt

# REPORTS
estimate_parasitics -global_routing
source [file join [file dirname [info script]] reports.tcl]

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
