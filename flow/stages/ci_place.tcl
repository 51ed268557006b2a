# CI: a level through global placement, failing on unmatched constraints, unconstrained
# endpoints, illegal macros and unconnected supplies
source flow/lib/session.tcl
source flow/lib/scan.tcl

set failures {}
read_kit_liberty [list $setup_corner]
read_db $build_dir/3_power.odb

# Constraints
# Any STA warning while the SDC is read means a name that matches nothing or a command
# that was dropped.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+} $line]} {
    lappend failures "sdc: $line"
  }
}
set_project_rc
set_dont_use_cells
set_level_layers
predict_clock_arrival

# Global placement as in the place stage
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_strip $report_dir/ci_scan_chains.rpt
estimate_parasitics -placement

# Unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, in an orientation
# that the LEF allows, and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$master getSymmetryR90]} {
    lappend allowed R90 R270 MXR90 MYR90
  }
  if {$orient ni $allowed} {
    lappend failures "macro: $name is $orient, which its LEF does not allow"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] >= [lindex $second 0]} {
      continue
    }
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macro: $a overlaps $b"
    }
  }
}

# No row may run under a macro, or cells could be placed on it.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macro: row [$row getName] runs under $name"
    }
  }
}

# Supplies, with the port and repair buffers joined to them
global_connect
if {[catch {check_supplies floorplanning} message]} {
  lappend failures "supply: $message"
}

write_db $build_dir/4_global.odb
write_verilog $build_dir/4_global.v

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CI FAIL $failure"
  }
  error "ci: [llength $failures] problems through global placement"
}
puts "CI PASS: constraints, endpoints, macros and supplies through global placement"
