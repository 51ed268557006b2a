# Congestion estimate of the placed top by a trial global route
source flow/lib/session.tcl

open_stage 4_place [list $setup_corner]

# The route is not kept. Overflow is allowed, so that the report shows where the spine is
# short of tracks instead of stopping at the first overflowed tile.
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $report_dir/place_congestion.rpt -verbose

# Setup with the trial route's parasitics
estimate_parasitics -global_routing
report_setup place_global_route
