# Routing stage: detailed route of the global route, antennas, extraction at SS and FF
source flow/lib/session.tcl
source flow/stages/slack_report.tcl
source flow/stages/route_markers.tcl

set ::clock_tree_built 1
open_stage 6_global [list $setup_corner $hold_corner]
set block [ord::get_db_block]
source flow/$level/route.tcl

# Detailed route
set route_start [clock seconds]
# A level may stop the router after pass route_end_iteration, counted from 0 (set in
# flow/LEVEL/route.tcl); what is left stands in the marker report.
set route_args {}
if {$route_end_iteration ne ""} {
  lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_args
puts "route: detailed route took [expr {[clock seconds] - $route_start}] s"

# The database is written straight after the router, before any report that could stop the
# stage, and before extraction, which drops the router's patches. A figure read after the
# router once stopped this stage after 2 h 48 min of routing and lost the result. The router
# prints the wire length of each layer in the stage's log.
save_stage 6_route

# Antennas
# ASAP7's technology LEF has no antenna rules, so this report stays empty on this kit.
check_antennas -report_file $report_dir/route_antenna.rpt

set markers [count_route_markers $report_dir/route_drc.rpt route]
puts "report: $markers detailed-route markers"

report_cell_counts route
report_utilization route


# Extraction, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/6_route.spef
}
reload_flow_sdc {
  foreach corner [list $setup_corner $hold_corner] {
    read_spef -corner $corner $build_dir/6_route.spef
  }
}
report_slack route "after detailed route, extracted"
report_setup route

set out [open $report_dir/route_summary.rpt w]
puts $out "Routing results"
puts $out [format "  router markers     %d" $markers]
close $out
