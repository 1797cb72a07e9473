# STAGE REPORTS
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scene fast > $out_dir/hold_paths.txt
report_clock_skew > $out_dir/clock_skew.txt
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
