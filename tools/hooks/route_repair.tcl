# Repair on the routed wires, extracted afresh in each round, with the
# changed nets routed again. Rounds that lose are taken back. The router's
# last violation report replaces the one of the first route.
repair_routed_timing -setup_margin 2 -hold_margin 2 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $out_dir/drc.rpt]
