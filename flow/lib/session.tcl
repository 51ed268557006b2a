# Start of every OpenROAD session, run from the project root with LEVEL set

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

source flow/lib/kit.tcl
source flow/lib/rc.tcl
source flow/lib/margins.tcl

# Level settings
# A level's setup may add views of its own (a hardened block's LEF and Liberty).
set level_lefs {}
set level_libs [dict create]
set sdc_file constraints/$level.func.sdc
source flow/$level/setup.tcl

# The kit's Liberty puts timing groups on some output pins, which is harmless.
suppress_message STA 1212

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach lef $::level_lefs {
    read_lef $lef
  }
}

proc read_kit_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
    if {[dict exists $::level_libs $corner]} {
      foreach lib [dict get $::level_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Every pattern must match some cell of the kit's Liberty, so a renamed cell fails here.
proc set_dont_use_cells {} {
  set cells {}
  foreach pattern $::dont_use_patterns {
    set matched [get_lib_cells -quiet */$pattern]
    if {[llength $matched] == 0} {
      error "kit: don't-use pattern $pattern matches no cell"
    }
    lappend cells {*}$matched
  }
  set_dont_use $cells
  puts "kit: [llength $cells] library cells are don't-use"
}

proc set_level_layers {} {
  set signal [dict get $::signal_layers $::level]
  set clock [dict get $::clock_layers $::level]
  set_routing_layers -signal [join $signal -] -clock [join $clock -]
}

# Both sign-off modes hold scan_en constant, so its paths are never timed there. The flow
# frees it and cuts its paths, so that repair buffers its net (3,400 pins in a bank) and
# hold repair sees the shift paths from QN to SI.
# With scan_en free, the gated scan ports would be timed at the functional period too, so
# their setup paths are cut as well. Their hold paths stay for repair.
# Once the tree is built, the SDC's port delays count from the register nearest the mean clock
# arrival (at_mean_arrival), chosen when the constraints are read. Sign-off reads them on its
# extracted parasitics; read on none, the choice falls on another register (on the top's
# clock stage of 1078db9 that moved the worst endpoint, a path from the port mr_table[0], by
# 14.2 ps). So a stage that times with the tree built reads the constraints once more after
# its parasitics are loaded, and then loads the parasitics again, since a load that the
# constraints set is timed on parasitics read after it (reload_flow_sdc).
proc reload_flow_sdc {load_parasitics} {
  read_flow_sdc
  uplevel 1 $load_parasitics
}

proc read_flow_sdc {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Clock arrival before the tree
# Placement times ideal clocks. From the tree on, the SDC's port delays count from the late
# arrival of the register nearest the mean clock arrival (at_mean_arrival), and an input
# port's register captures at its own early arrival, so an input port path loses the derate
# span of the insertion from placement to the tree, and a path from one clock's port to the
# other clock's registers the difference of the two insertions as well. On the top of the
# fifth build, laid out with ideal clocks at zero, the AXI READY registers, captured on
# cfg_clk from the core_rst_n pin, lost about 100 ps of their 221 ps that way, and the
# match-result paths into the lookup about 90 ps.
# So the placement stage, and any view of it, gives each clock its level's predicted
# insertion (clock_insertion: nominal at the setup corner, in the level's settings): every
# register clock pin arrives at that figure, and the ports, which count from the clock's
# own latency, arrive at it raised by the SDC's derate span (late less early) when they
# launch. Output ports capture at the figure itself, because OpenSTA times an output delay
# with a reference pin from that register's late arrival, as its launching register's.
# The clock stage compares the tree it builds with the prediction (check_clock_insertion).
proc sdc_derate_span {} {
  set channel [open $::sdc_file]
  set text [read $channel]
  close $channel
  foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side -cell_delay -net_delay (\\S+)\\s*\$" $text -> value($side)]} {
      error "$::sdc_file sets no $side derate of cell and net delays"
    }
  }
  return [expr {$value(late) - $value(early)}]
}

proc predict_clock_arrival {} {
  if {![info exists ::clock_insertion]} {
    error "the level's settings give no clock_insertion"
  }
  set span [sdc_derate_span]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $::clock_insertion $name]} {
      error "clock_insertion gives no figure for $name"
    }
    if {[$clock is_propagated]} {
      error "$name is propagated; the predicted arrival is for ideal clocks"
    }
    set insertion [dict get $::clock_insertion $name]
    set_clock_latency -min $insertion $clock
    set_clock_latency -max [expr {$insertion * (1.0 + $span)}] $clock
    set pins [all_registers -clock $name -clock_pins]
    if {[llength $pins] > 0} {
      set_clock_latency -clock $name $insertion $pins
    }
    puts [format "timing: %s predicted at %.1f ps, its ports launch at %.1f ps (%d clock pins)" \
      $name $insertion [expr {$insertion * (1.0 + $span)}] [llength $pins]]
  }
}

# The clock stage's check of the prediction: each clock's mean register arrival on the built
# tree, nominal at the setup corner (mean_clock_arrival, read through the SDC), may differ
# from clock_insertion by at most this share of it. A port path moves by the derate span of
# the error, a path between the clocks by the error itself.
set clock_insertion_tolerance 0.10

proc check_clock_insertion {report} {
  set out [open $report w]
  puts $out "Predicted and built clock insertion at $::setup_corner, nominal (ps)"
  puts $out [format "  %-10s %10s %10s %10s" clock predicted built difference]
  set misses {}
  dict for {name predicted} $::clock_insertion {
    set built [mean_clock_arrival $name $::setup_corner]
    set difference [expr {$built - $predicted}]
    puts $out [format "  %-10s %10.1f %10.1f %+10.1f" $name $predicted $built $difference]
    puts [format "clock: %s insertion %.1f ps built, %.1f ps predicted" $name $built $predicted]
    if {abs($difference) > $::clock_insertion_tolerance * $predicted} {
      lappend misses $name
    }
  }
  puts $out [format "Tolerance %.0f%% of the prediction" [expr {100 * $::clock_insertion_tolerance}]]
  close $out
  if {[llength $misses] > 0} {
    error "the tree's insertion of [join $misses {, }] is more than\
      [expr {round(100 * $::clock_insertion_tolerance)}]% from clock_insertion, see $report"
  }
}

proc open_stage {name corners} {
  read_kit_liberty $corners
  read_db $::build_dir/$name.odb
  read_flow_sdc
  set_project_rc
  set_dont_use_cells
  set_level_layers
}

# Every supply pin must be on its net, and with grid set to full or floorplanning, each
# supply net must be one connected grid. Before legal placement, floorplanning leaves out
# cells that are not yet on a rail.
proc check_supplies {grid} {
  if {$grid ne "none"} {
    set option [expr {$grid eq "floorplanning" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::report_dir/power_${net}_grid.rpt {*}$option
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "power: $unconnected supply pins are not connected"
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "stage: wrote $::build_dir/$name.odb"
}

# Reports

proc report_setup {stage} {
  set file $::report_dir/${stage}_setup.rpt
  utl::redirectFileBegin $file
  puts "Setup at $::setup_corner after $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
  utl::redirectFileEnd
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "report: setup WNS %.1f ps, TNS %.1f ps after %s" $wns $tns $stage]
}

# Cell counts by kind, with the threshold-voltage share of the logic cells
proc report_cell_counts {stage} {
  set counts [dict create]
  set vt_counts [dict create]
  set logic_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    switch -glob $name {
      TAPCELL* { set kind taps }
      FILLER* - DECAP* { set kind fill }
      TIE* { set kind ties }
      SDF* - DFF* { set kind flops }
      ICG* { set kind clock_gates }
      BUF* - HB* { set kind buffers }
      INV* - CKINV* { set kind inverters }
      default {
        if {[$master isBlock]} {
          set kind macros
        } else {
          set kind logic
        }
      }
    }
    dict incr counts $kind
    if {$kind in {taps fill macros}} {
      continue
    }
    incr logic_cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix]} {
      dict incr vt_counts $suffix
    }
  }

  set file $::report_dir/${stage}_cells.rpt
  set out [open $file w]
  puts $out "Cell counts after $stage"
  foreach kind {flops clock_gates buffers inverters ties logic macros taps fill} {
    if {[dict exists $counts $kind]} {
      puts $out [format "  %-12s %7d" $kind [dict get $counts $kind]]
    }
  }
  puts $out [format "  %-12s %7d (every cell but taps, fill and macros)" cells $logic_cells]
  puts $out "Threshold-voltage share of those cells"
  foreach flavour $::vt_flavours {
    set suffix [dict get $::vt_suffix $flavour]
    set count [expr {[dict exists $vt_counts $suffix] ? [dict get $vt_counts $suffix] : 0}]
    set share [expr {$logic_cells > 0 ? 100.0 * $count / $logic_cells : 0.0}]
    puts $out [format "  %-12s %7d %5.1f%%" $flavour $count $share]
    if {$flavour eq "SLVT"} {
      set slvt_share $share
    }
  }
  if {$slvt_share > $::slvt_cap_pct} {
    puts $out "SLVT share over the $::slvt_cap_pct% cap"
  }
  close $out
  puts "report: $logic_cells cells, [format %.1f $slvt_share]% SLVT (cap $::slvt_cap_pct%)"
  return $slvt_share
}

# Standard-cell area (taps included) over the row area, which is the core less macros
# and their halos
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set cell_um2 [expr {$cell_area / $dbu / $dbu}]
  set row_um2 [expr {$row_area / $dbu / $dbu}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set file $::report_dir/${stage}_area.rpt
  set out [open $file w]
  puts $out "Area after $stage"
  puts $out [format "  die          %.2f x %.2f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $out [format "  core         %.2f x %.2f um" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $out [format "  row area     %.1f um2" $row_um2]
  puts $out [format "  cell area    %.1f um2 (taps included)" $cell_um2]
  puts $out [format "  utilization  %.1f%%" [expr {100.0 * $cell_um2 / $row_um2}]]
  close $out
  puts [format "report: cell area %.1f um2, utilization %.1f%%" $cell_um2 \
    [expr {100.0 * $cell_um2 / $row_um2}]]
}
