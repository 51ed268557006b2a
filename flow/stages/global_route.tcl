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
reload_flow_sdc {estimate_parasitics -global_routing}
report_setup global_route

# Clock nets split on the global route
# A level that sets clock_split_threshold (ps) in flow/LEVEL/global_route.tcl gets a buffer
# on each clock net whose wire to a load is slower than that (flow/stages/clock_balance.tcl),
# in two rounds, since a split net's new route can be slow in turn.
if {[info exists clock_split_threshold]} {
  source flow/stages/clock_balance.tcl
  # The resizer legalizes each buffer it inserts, with the detailed placer's state: this
  # (legal already) placement pass sets that up.
  detailed_placement
  set out [open $report_dir/clock_split.rpt w]
  puts $out "Clock nets split on the global route, threshold $clock_split_threshold ps at $setup_corner"
  foreach round {1 2} {
    puts $out [format "before round %d: clock at registers %.1f, mean %.1f, latest %.1f ps" \
      $round {*}[clock_split_spread]]
    global_route -start_incremental
    set added [clock_split_round $round $clock_split_threshold $out]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts $out [format "after splitting: clock at registers %.1f, mean %.1f, latest %.1f ps" \
    {*}[clock_split_spread]]
  # Early groups brought later (clock_leaf_round), when the level sets clock_leaf_share
  if {[info exists clock_leaf_share]} {
    set target [clock_leaf_target $clock_leaf_share]
    for {set round 1} {$round <= 3} {incr round} {
      global_route -start_incremental
      set added [clock_leaf_round $round $target 14.0 $out]
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      if {$added == 0} {
        break
      }
    }
    puts $out [format "after delaying early groups: clock at registers %.1f, mean %.1f, latest %.1f ps" \
      {*}[clock_split_spread]]
  }
  close $out
  report_setup global_route_clock_split
}

# Repair on global-route parasitics
# Legalizing the repair cells and rerouting their nets moved slack by up to 25 ps, so a
# second round repairs what the first one left.
# A level may give repair_design margins (repair_design_margins, percent of each limit).
set design_args {}
if {[info exists repair_design_margins]} {
  set design_args $repair_design_margins
}
foreach round {1 2} {
  global_route -start_incremental
  repair_design {*}$design_args
  repair_timing -setup -setup_margin $setup_repair(route)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_repair(route)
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

# Repair after the last reroute
# Each round's incremental reroute can take a net the repair has just met round a congested
# patch: on the bank of the sixth build the second round's reroute left 34 endpoints behind
# one buffer whose input wire went from within the margin to 477 ps at SS. While setup at
# the setup corner is below the rule's floor for endpoints that met the tree's margin, or hold
# at the hold corner below 0, up to two more rounds repair what the reroute left. Each
# reroutes only the nets that its own repair changed.
proc global_route_worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
set out [open $report_dir/global_route_rounds.rpt w]
set setup_floor [expr {$setup_margin(clock) - $stage_rule_ps}]
puts $out "Repair rounds after the second, while setup at $setup_corner is below\
  $setup_floor ps or hold at $hold_corner below 0 ps"
set round 2
while {$round < 4} {
  set setup_wns [global_route_worst $setup_corner max]
  set hold_wns [global_route_worst $hold_corner min]
  puts $out [format "after round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup_wns $hold_wns]
  if {$setup_wns >= $setup_floor && $hold_wns >= 0} {
    break
  }
  incr round
  global_route -start_incremental
  repair_design {*}$design_args
  repair_timing -setup -setup_margin $setup_repair(route)
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_repair(route)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -verbose \
    -congestion_report_file $report_dir/route_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_setup global_route_repair_$round
}
if {$round == 4} {
  puts $out [format "after round 4: setup WNS %.1f ps, hold WNS %.1f ps (no further round)" \
    [global_route_worst $setup_corner max] [global_route_worst $hold_corner min]]
}
close $out

global_connect
check_supplies none

estimate_parasitics -global_routing
report_slack global_route "after global route and repair, global-route parasitics"

save_stage 6_global
