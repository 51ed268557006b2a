# ECO stage: timing repair on the routed database with extracted parasitics, then a
# detailed route of the nets that changed
source flow/lib/session.tcl
source flow/stages/slack_report.tcl

set ::clock_tree_built 1
open_stage 6_route [list $setup_corner $hold_corner]
set block [ord::get_db_block]
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/6_route.spef
}

report_slack eco_start "on the routed database, extracted"

# Placement before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Extracted slack is what sign-off reads, so a small margin is enough here.
set setup_margin(eco) 10
# Only new and resized cells may move. The rest are locked through legalization.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin(eco)
repair_timing -hold -hold_margin $hold_margin

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken out for the router.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets rerouted"
global_route -end_incremental
global_connect
check_supplies none

# Detailed route
set route_start [clock seconds]
# One pass (numbered 0): it reroutes the changed nets, and on a database that the route stage left with
# markers, a full set of passes would take as long as that stage did.
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -droute_end_iter 0
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"
if {![file exists $report_dir/eco_drc.rpt]} {
  error "eco: the router wrote no marker report"
}
set markers 0
set in [open $report_dir/eco_drc.rpt]
foreach line [split [read $in] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $in
puts "report: $markers detailed-route markers after the ECO"
check_antennas -report_file $report_dir/eco_antenna.rpt

report_cell_counts eco
report_utilization eco
save_stage 6_eco

# Extraction of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner $corner $build_dir/6_eco.spef
}
report_slack eco "after the ECO, extracted"
report_setup eco
