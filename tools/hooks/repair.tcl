# Repair here stopped with the fence's walker paths 40 ps short, judging
# that further steps cost more area than they gained. A higher price on the
# period lets it go on, and the ends that can meet are closed as well.
set_opt_config -area_per_period 20 -close_reachable 1
