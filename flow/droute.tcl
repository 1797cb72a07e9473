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
check_antennas -report_file $out_dir/antenna.rpt

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
