source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set out_dir $::env(PLACE_DIR)
file mkdir $out_dir

# A failed run must leave no old summary for the slack check.
file delete -force $out_dir/timing.rpt

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the block's
# pins see one known load and drive. Ports held by case analysis get none.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold_paths.txt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_worst_slack -min >> $out_dir/timing.rpt
report_design_area >> $out_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Worst endpoints with their startpoints, for finding paths by their logic.
set worst [open $out_dir/worst_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%9.2f  %s -> %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $worst

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
