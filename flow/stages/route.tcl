# Routing stage: global route, repair, detailed route, extraction at SS and FF
source flow/lib/session.tcl

set ::clock_tree_built 1
open_stage 5_clock [list $setup_corner $hold_corner]
set block [ord::get_db_block]

# Global route
# Each level derates its layers for global routing in flow/LEVEL/route.tcl.
source flow/$level/route.tcl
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

# Slack by corner
proc report_slack {stage title} {
  set out [open $::report_dir/${stage}_slack.rpt w]
  puts $out "Slack $title (ps)"
  puts $out [format "  %-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner [list $::setup_corner $::hold_corner] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "  %-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
    puts [format "report: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage \
      $corner {*}$figures]
  }
  close $out
}

estimate_parasitics -global_routing
report_slack global_route "after global route and repair, global-route parasitics"

# The global route, so that detailed routing can be tried again without it
save_stage 6_global

# Detailed route
# A marker report after every pass shows where a slow run spends its passes.
set route_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $route_start}] s"

# Antennas
# ASAP7's technology LEF has no antenna rules, so this report stays empty on this kit.
check_antennas -report_file $report_dir/route_antenna.rpt

# The router's markers, one "violation type" line each
if {![file exists $report_dir/route_drc.rpt]} {
  error "route: the router wrote no marker report"
}
set markers 0
set in [open $report_dir/route_drc.rpt]
foreach line [split [read $in] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $in
puts "report: $markers detailed-route markers"

# Signal wire length
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
set wire_um [expr {$wire_length / double([$block getDbUnitsPerMicron])}]
puts [format "report: signal wire length %.0f um" $wire_um]

report_cell_counts route
report_utilization route

# The database is written before extraction, which drops the router's patches.
save_stage 6_route

# Extraction, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_slack route "after detailed route, extracted"
report_setup route

set out [open $report_dir/route_summary.rpt w]
puts $out "Routing results"
puts $out [format "  router markers     %d" $markers]
puts $out [format "  signal wire        %.0f um" $wire_um]
close $out
