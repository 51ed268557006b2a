# Global routing stage: global route and two rounds of repair on its parasitics
source flow/lib/session.tcl
source flow/stages/slack_report.tcl

set ::clock_tree_built 1
open_stage 5_clock [list $setup_corner $hold_corner]
set block [ord::get_db_block]

# Global route
# Each level derates its layers for global routing in flow/LEVEL/global_route.tcl.
source flow/$level/global_route.tcl
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
utl::teeFileBegin $report_dir/route_global.rpt
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt
utl::teeFileEnd
estimate_parasitics -global_routing
report_setup global_route

# Repair on global-route parasitics
# Legalizing the repair cells and rerouting their nets moved slack by up to 25 ps, so a
# second round repairs what the first one left.
foreach round {1 2} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin(route)
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  if {$round == 1} {
    optimize_mirroring
  }
  check_placement -verbose
  global_route -end_incremental -verbose \
    -congestion_report_file $report_dir/route_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_setup global_route_repair_$round
}
global_connect
check_supplies none

estimate_parasitics -global_routing
report_slack global_route "after global route and repair, global-route parasitics"

save_stage 6_global
