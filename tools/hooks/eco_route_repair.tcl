# Only the new cells and the touched nets are free here, and the rounds
# run without the routing of late nets on faster layers, which would
# reroute base nets. No time limit is given, so each round ends the same
# way under any load.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin -skip_layers \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $out_dir/drc.rpt]
