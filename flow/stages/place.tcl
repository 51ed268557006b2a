# Placement stage: timing-driven global placement, repair at SS, legal placement
source flow/lib/session.tcl
source flow/lib/scan.tcl

open_stage 3_power [list $setup_corner $hold_corner]
predict_clock_arrival

# Buffers
# ABC's buffers are taken out so that repair can buffer from placed wires, and every port
# gets a buffer of its own, which sign-off's electrical check expects.
remove_buffers
buffer_ports

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
# Chains follow the global placement, so that each SI comes from a near neighbour.
stitch_scan_chains $scan_chains $scan_strip $report_dir/scan_chains.rpt
estimate_parasitics -placement
report_setup global_place

# Repair
# Hold waits for the clock tree, so only slew, capacitance, fanout and setup are repaired.
repair_design
repair_timing -setup -setup_margin $setup_margin(place)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added since the grid was built. The grid itself is as the power
# stage checked it.
global_connect
check_supplies none

# Density in 10 um bins: cell area over row area, for bins that are at least half rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set core [$block getCoreArea]
array set row_area {}
array set cell_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] - [$core yMin]) / $bin}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set column [expr {($x - [$core xMin]) / $bin}]
    set next [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    set key $column,$y
    if {![info exists row_area($key)]} {
      set row_area($key) 0.0
    }
    set row_area($key) [expr {$row_area($key) + ($next - $x) * double([$box dy])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + [$master getWidth] * double([$master getHeight])}]
}
set densities {}
foreach key [array names row_area] {
  if {$row_area($key) >= 0.5 * $bin * $bin && [info exists cell_area($key)]} {
    lappend densities [expr {100.0 * $cell_area($key) / $row_area($key)}]
  }
}
set densities [lsort -real $densities]
set out [open $report_dir/place_density.rpt w]
puts $out "Placement density in 10 um bins after detailed placement"
puts $out [format "  target       %.0f%%" [expr {100 * $place_density}]]
puts $out [format "  bins         %d" [llength $densities]]
puts $out [format "  median       %.1f%%" [lindex $densities [expr {[llength $densities] / 2}]]]
puts $out [format "  95th         %.1f%%" [lindex $densities [expr {int(0.95 * [llength $densities])}]]]
puts $out [format "  highest      %.1f%%" [lindex $densities end]]
close $out

# Reports
report_setup place
report_cell_counts place
report_utilization place
save_stage 4_place
write_verilog $build_dir/4_place.v
