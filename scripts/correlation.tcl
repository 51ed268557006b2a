# Estimated against extracted wire capacitance per layer and delay of long nets, on a routed level
# LEVEL=adf_bank [CORRELATION_ODB=build/adf_bank/6_final.odb] [CORRELATION_SPEF=build/adf_bank/6_final.spef] [CORRELATION_REPORT=...] openroad -no_init -no_splash -exit scripts/correlation.tcl

# Targets of the specification
set cap_tolerance_pct 5.0
set long_net_um 50.0
set delay_tolerance_pct 10.0
set delay_share_pct 95.0

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Delay of each net's stage (ps): the driving cell's slowest arc plus the slowest wire to a load
proc stage_delays {nets} {
  return [dict map {name parts} [stage_parts $nets] {expr {[lindex $parts 0] + [lindex $parts 1]}}]
}

# The parts of each net's stage: the driving cell's slowest arc and the slowest wire to a load
# (ps), and the net's wire capacitance (fF)
proc stage_parts {nets} {
  sta::worst_slack_cmd max
  set parts [dict create]
  foreach {name driver loads} $nets {
    set cell 0.0
    foreach edge [get_timing_edges -to $driver] {
      set cell [expr {max($cell, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
    set wire 0.0
    foreach load $loads {
      foreach edge [get_timing_edges -from $driver -to $load] {
        set wire [expr {max($wire, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      }
    }
    set capacitance [sta::capacitance_sta_ui [[get_nets $name] wire_capacitance [sta::cmd_scene] max]]
    dict set parts $name [list $cell $wire $capacitance]
  }
  return $parts
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  return [lindex $values [expr {$count / 2}]]
}

# Share of nets whose estimated delay is within the tolerance of the extracted one, the
# lowest, median and highest difference (%), and the nets furthest off, over the nets named
proc delay_agreement {estimate extracted names} {
  set within 0
  set differences {}
  foreach name $names {
    set delay [dict get $extracted $name]
    set difference [expr {$delay > 0 ? 100.0 * ([dict get $estimate $name] - $delay) / $delay : 0.0}]
    if {abs($difference) <= $::delay_tolerance_pct} {
      incr within
    }
    lappend differences [list $difference $name]
  }
  set differences [lsort -real -index 0 $differences]
  set count [llength $differences]
  set furthest [lsort -real -decreasing -index 0 [lmap item $differences {
    list [expr {abs([lindex $item 0])}] {*}$item
  }]]
  return [list [expr {100.0 * $within / $count}] [lindex $differences 0 0] \
    [lindex $differences [expr {$count / 2}] 0] [lindex $differences end 0] [lrange $furthest 0 4]]
}

if {[catch {
  if {[env_or LEVEL ""] ni {adf_bank yreka_adf}} {
    error "LEVEL must be adf_bank or yreka_adf"
  }
  source flow/lib/session.tcl
  set odb_file [env_or CORRELATION_ODB $build_dir/6_final.odb]
  set spef_file [env_or CORRELATION_SPEF $build_dir/6_final.spef]
  set report [env_or CORRELATION_REPORT $report_dir/correlation.rpt]
  foreach file [list $odb_file $spef_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set start [clock seconds]

  read_kit_liberty [list $setup_corner]
  read_db $odb_file
  set ::clock_tree_built 1
  read_flow_sdc
  set_project_rc
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # The SPEF must be this design's, with nets in it.
  set spef_design ""
  set spef_nets 0
  set channel [open $spef_file]
  while {[gets $channel line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      incr spef_nets
    } elseif {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
      set spef_design $name
    }
  }
  close $channel
  if {$spef_design ne [$block getName]} {
    error "$spef_file is of design '$spef_design', not [$block getName]"
  }
  if {$spef_nets == 0} {
    error "$spef_file has no nets"
  }
  if {![grt::have_routes]} {
    error "$odb_file holds no global route"
  }

  # Routing layers with the capacitance that the estimates use
  set layers {}
  set layer_index [dict create]
  set index 0
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set layer_index [$layer getName] $index
    }
    incr index
  }
  set estimate_cap [dict create]
  foreach {layer resistance capacitance} $layer_rc {
    if {![dict exists $layer_index $layer]} {
      error "rc.tcl names $layer, which the technology does not have"
    }
    dict set estimate_cap $layer $capacitance
    lappend layers $layer
  }

  # Routed nets, their length on each layer, and the long ones with one cell driving
  set routed 0
  set routed_nets {}
  set detailed_length [dict create]
  set global_length [dict create]
  foreach layer $layers {
    dict set detailed_length $layer 0.0
    dict set global_length $layer 0.0
  }
  set long_nets {}
  set long_ids [dict create]
  set clock_names {}
  set signal_names {}
  set port_driven 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    lappend routed_nets $net
    set lengths [drt::route_layer_lengths $wire]
    set routes [grt::route_layer_lengths $db_net]
    set length 0.0
    foreach layer $layers {
      set position [dict get $layer_index $layer]
      set piece [expr {[lindex $lengths $position] / double($dbu)}]
      set length [expr {$length + $piece}]
      dict set detailed_length $layer [expr {[dict get $detailed_length $layer] + $piece}]
      dict set global_length $layer [expr {[dict get $global_length $layer] + [lindex $routes $position] / double($dbu)}]
    }
    if {$length <= $long_net_um} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      incr port_driven
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    lappend long_nets [get_full_name $net] [lindex $drivers 0] $loads
    dict set long_ids [$db_net getId] [get_full_name $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      lappend clock_names [get_full_name $net]
    } else {
      lappend signal_names [get_full_name $net]
    }
  }
  if {$routed == 0} {
    error "$odb_file has no routed net"
  }
  if {$spef_nets < $routed} {
    error "$spef_file has $spef_nets nets, and $odb_file has $routed routed nets"
  }
  if {[llength $signal_names] == 0} {
    error "$odb_file has no signal net longer than $long_net_um um"
  }
  if {[llength $clock_names] == 0} {
    error "$odb_file has no clock net longer than $long_net_um um"
  }
  set total_length [tcl::mathop::+ {*}[dict values $detailed_length]]

  # Net delays with each estimate, then with the extracted parasitics
  # The placement call is the estimate of both the placement and the clock stage: signal nets
  # take the signal wire's RC and the tree's nets the clock wire's. The placement estimate is
  # judged on the long signal nets and the clock-tree estimate on the long clock nets.
  estimate_parasitics -placement
  set placement_delays [stage_delays $long_nets]
  estimate_parasitics -global_routing
  set global_parts [stage_parts $long_nets]
  set global_delays [dict map {name parts} $global_parts {expr {[lindex $parts 0] + [lindex $parts 1]}}]
  read_spef $spef_file
  set extracted_parts [stage_parts $long_nets]
  set extracted_delays [dict map {name parts} $extracted_parts {expr {[lindex $parts 0] + [lindex $parts 1]}}]
  set spef_cap 0.0
  foreach net $routed_nets {
    set spef_cap [expr {$spef_cap + [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]}]
  }

  # Capacitance per layer
  # Extracting again with one resistor per wire shape ties every capacitance to a layer. Vias
  # carry no capacitance in the extractor.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules \
    -max_res 0 -no_merge_via_res
  set extracted_cap [dict create]
  set segment_length [dict create]
  foreach layer $layers {
    dict set extracted_cap $layer 0.0
    dict set segment_length $layer 0.0
  }
  # Outlines of the macros (the SRAMs; at the top, the banks too), to measure how much of each
  # long net runs over one
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set over_macro [dict create]
  set long_length [dict create]
  set shared_shapes 0
  foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set seen [dict create]
    foreach rseg [$db_net getRSegs] {
      set shape [$wire getShape [$rseg getShapeId]]
      if {![$shape isSegment]} {
        continue
      }
      if {[dict exists $seen [$rseg getShapeId]]} {
        incr shared_shapes
      }
      dict set seen [$rseg getShapeId] 1
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $extracted_cap $layer]} {
        error "net [$db_net getName] has wire on $layer, which rc.tcl does not name"
      }
      dict set extracted_cap $layer [expr {[dict get $extracted_cap $layer] + [$rseg getTotalCapacitance 0]}]
      set piece [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
      dict set segment_length $layer [expr {[dict get $segment_length $layer] + $piece}]
      if {[dict exists $long_ids [$db_net getId]]} {
        set name [dict get $long_ids [$db_net getId]]
        if {![dict exists $long_length $name]} {
          dict set long_length $name 0.0
          dict set over_macro $name 0.0
        }
        dict set long_length $name [expr {[dict get $long_length $name] + $piece}]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box $macro_boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict set over_macro $name [expr {[dict get $over_macro $name] + $piece}]
            break
          }
        }
      }
    }
  }
  if {$shared_shapes > 0} {
    error "$shared_shapes wire shapes have more than one resistor, so capacitance can't be split by layer"
  }
  set segment_cap [tcl::mathop::+ {*}[dict values $extracted_cap]]
  if {$spef_cap <= 0 || abs($segment_cap - $spef_cap) > 0.01 * $spef_cap} {
    error [format "the extraction by layer gives %.1f fF of wire, %s gives %.1f fF" $segment_cap \
      $spef_file $spef_cap]
  }

  # Judgement
  set layer_lines {}
  set layer_failures {}
  set worst_layer_error 0.0
  foreach layer $layers {
    set length [dict get $segment_length $layer]
    set share [expr {100.0 * [dict get $detailed_length $layer] / $total_length}]
    set estimate [dict get $estimate_cap $layer]
    set global_total [expr {[dict get $global_length $layer] * $estimate}]
    if {$length <= 0} {
      lappend layer_lines [format "  %-4s %6.1f%% %9s %9.4f %9s %8s %12.1f %12.1f  no wire" $layer $share "" \
        $estimate "" "" $global_total 0.0]
      continue
    }
    set extracted [expr {[dict get $extracted_cap $layer] / $length}]
    set difference [expr {100.0 * ($estimate - $extracted) / $extracted}]
    if {abs($difference) > abs($worst_layer_error)} {
      set worst_layer_error $difference
    }
    if {abs($difference) > $cap_tolerance_pct} {
      lappend layer_failures $layer
    }
    lappend layer_lines [format "  %-4s %6.1f%% %9.1f %9.4f %9.4f %+7.1f%% %12.1f %12.1f" $layer $share \
      $length $estimate $extracted $difference $global_total [dict get $extracted_cap $layer]]
    puts [format "FIGURE cap_error_%s_pct %.2f" $layer $difference]
  }
  set all_names [concat $signal_names $clock_names]
  lassign [delay_agreement $global_delays $extracted_delays $all_names] global_share global_low global_median global_high global_worst
  lassign [delay_agreement $placement_delays $extracted_delays $signal_names] placement_share placement_low placement_median placement_high placement_worst
  lassign [delay_agreement $placement_delays $extracted_delays $clock_names] tree_share tree_low tree_median tree_high tree_worst
  # What sets the nets off with the global-route estimate (high or low) apart from those within: the ratio of
  # estimated to extracted wire capacitance, cell delay and wire delay (medians), the share of
  # their wire over a macro, and how many have under a tenth of their extracted wire delay in
  # the estimate (a load the global route does not reach).
  set breakdown_lines {}
  foreach group {high low within} {
    set capacitance_ratios {}
    set cell_ratios {}
    set wire_ratios {}
    set group_length 0.0
    set group_over 0.0
    set unreached 0
    set count 0
    dict for {name extracted} $extracted_parts {
      set delay [dict get $extracted_delays $name]
      set difference [expr {$delay > 0 ? 100.0 * ([dict get $global_delays $name] - $delay) / $delay : 0.0}]
      set member [expr {$difference > $delay_tolerance_pct ? "high" \
        : ($difference < -$delay_tolerance_pct ? "low" : "within")}]
      if {$member ne $group} {
        continue
      }
      incr count
      lassign [dict get $global_parts $name] cell wire capacitance
      lassign $extracted extracted_cell extracted_wire extracted_capacitance
      if {$extracted_capacitance > 0} {
        lappend capacitance_ratios [expr {$capacitance / $extracted_capacitance}]
      }
      if {$extracted_cell > 0} {
        lappend cell_ratios [expr {$cell / $extracted_cell}]
      }
      if {$extracted_wire > 1.0} {
        lappend wire_ratios [expr {$wire / $extracted_wire}]
        if {$wire < 0.1 * $extracted_wire} {
          incr unreached
        }
      }
      if {[dict exists $long_length $name]} {
        set group_length [expr {$group_length + [dict get $long_length $name]}]
      }
      if {[dict exists $over_macro $name]} {
        set group_over [expr {$group_over + [dict get $over_macro $name]}]
      }
    }
    set figures [list $count]
    foreach ratios [list $capacitance_ratios $cell_ratios $wire_ratios] {
      set value [median $ratios]
      if {$value eq ""} {
        lappend figures -
      } else {
        lappend figures [format %.2f $value]
      }
    }
    if {$group_length > 0} {
      lappend figures [format %.1f%% [expr {100.0 * $group_over / $group_length}]]
    } else {
      lappend figures -
    }
    lappend figures $unreached
    lappend breakdown_lines [format "  %-7s %6s %9s %9s %9s %11s %10s" $group {*}$figures]
  }

  set pass [expr {[llength $layer_failures] == 0 && $global_share >= $delay_share_pct \
    && $placement_share >= $delay_share_pct && $tree_share >= $delay_share_pct}]

  # Report
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out "Estimates against extraction for $level"
  puts $out "  database  $odb_file"
  puts $out "  SPEF      $spef_file, [format %.1f $spef_cap] fF of wire in $routed routed nets"
  puts $out ""
  puts $out "Wire capacitance per layer (fF/um), estimate from rc.tcl, extracted from the routed wires"
  puts $out [format "  %-4s %7s %9s %9s %9s %8s %12s %12s" layer share "length" estimate extracted error \
    "global fF" "extracted fF"]
  foreach line $layer_lines {
    puts $out $line
  }
  puts $out [format "  Every layer with routed wire is judged. Limit +/-%.0f%%." $cap_tolerance_pct]
  puts $out ""
  puts $out [format "Stage delay of the %d nets over %.0f um (%d signal, %d clock), driving cell and wire" \
    [expr {[llength $long_nets] / 3}] $long_net_um [llength $signal_names] [llength $clock_names]]
  puts $out [format "  %-14s %-8s %9s %9s %9s %9s" estimate nets "within" lowest median highest]
  puts $out [format "  %-14s %-8s %8.1f%% %+8.1f%% %+8.1f%% %+8.1f%%" "global route" all $global_share $global_low \
    $global_median $global_high]
  puts $out [format "  %-14s %-8s %8.1f%% %+8.1f%% %+8.1f%% %+8.1f%%" placement signal $placement_share $placement_low \
    $placement_median $placement_high]
  puts $out [format "  %-14s %-8s %8.1f%% %+8.1f%% %+8.1f%% %+8.1f%%" "clock tree" clock $tree_share $tree_low \
    $tree_median $tree_high]
  puts $out [format "  Within is the share of nets within %.0f%%, which must be at least %.0f%%. %d long nets driven from a port are left out." \
    $delay_tolerance_pct $delay_share_pct $port_driven]
  puts $out ""
  puts $out [format "  Nets whose global-route estimate is more than %.0f%% high, more than %.0f%% low, and within:" $delay_tolerance_pct $delay_tolerance_pct]
  puts $out "  estimated over extracted wire capacitance, cell delay and wire delay (medians), the share"
  puts $out "  of their wire over a macro, and the nets with under a tenth of their extracted wire delay in"
  puts $out "  the estimate"
  puts $out [format "  %-7s %6s %9s %9s %9s %11s %10s" group nets "wire cap" "cell" "wire" "over macro" "unreached"]
  foreach line $breakdown_lines {
    puts $out $line
  }
  foreach {name worst} [list "global route" $global_worst placement $placement_worst "clock tree" $tree_worst] {
    puts $out "  Furthest off with the $name estimate:"
    foreach item $worst {
      puts $out [format "    %+8.1f%%  %s" [lindex $item 1] [lindex $item 2]]
    }
  }
  puts $out ""
  puts $out "Run time [expr {[clock seconds] - $start}] s"
  close $out

  puts [format "FIGURE cap_worst_layer_error_pct %.2f" $worst_layer_error]
  puts [format "FIGURE long_nets %d" [expr {[llength $long_nets] / 3}]]
  puts [format "FIGURE delay_within_10pct_global_route_pct %.2f" $global_share]
  puts [format "FIGURE delay_within_10pct_placement_pct %.2f" $placement_share]
  puts [format "FIGURE delay_within_10pct_clock_tree_pct %.2f" $tree_share]
  puts "correlation: report in $report"
} message]} {
  puts "correlation: FAIL, cannot run: $message"
  exit 2
}

if {!$pass} {
  set missed {}
  if {[llength $layer_failures] > 0} {
    lappend missed "capacitance off by more than $cap_tolerance_pct% on [join $layer_failures {, }]"
  }
  foreach {name share} [list "global-route" $global_share placement $placement_share "clock-tree" $tree_share] {
    if {$share < $delay_share_pct} {
      lappend missed [format "%.1f%% of long nets within %.0f%% with the %s estimate" \
        $share $delay_tolerance_pct $name]
    }
  }
  puts "correlation: FAIL, [join $missed {; }]"
  exit 1
}
puts "correlation: PASS"
exit 0
