set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] read_design.tcl]
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
file delete -force $out_dir/drc.rpt

# FILL
# Fill goes in before the wires, since decap cells placed later can break
# spacing to them. Each threshold flavour has its own fill cells, because a
# gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The guides come from a fresh global route of the repaired placement.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -congestion_iterations 100
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# REPAIR ON ROUTED WIRES
# The last setup and hold misses are repaired on extracted wires by the
# layout tool's own routed repair, kept with the tools.
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS)/route_repair.tcl }

# SLVT RECOVERY ON ROUTED WIRES
# The threshold flavours share their layouts, so the swaps need no new
# wires. Timing is read from a fresh extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/recovery.spef
read_spef $out_dir/recovery.spef
source [file join [file dirname [info script]] vt_recovery.tcl]
recover_slvt $slvt_floor $slvt_budget
file delete $out_dir/recovery.spef
check_antennas -report_file $out_dir/antenna.rpt

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
