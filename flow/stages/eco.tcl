# ECO stage: timing repair on the routed database with extracted parasitics, then a
# detailed route of the nets that changed
source flow/lib/session.tcl
source flow/stages/slack_report.tcl
source flow/stages/route_markers.tcl

set ::clock_tree_built 1
open_stage 6_route [list $setup_corner $hold_corner]
set block [ord::get_db_block]
proc eco_read_spef {spef_file} {
  foreach corner [list $::setup_corner $::hold_corner] {
    read_spef -corner $corner $spef_file
  }
}
eco_read_spef $build_dir/6_route.spef
reload_flow_sdc {eco_read_spef $build_dir/6_route.spef}

report_slack eco_start "on the routed database, extracted"

# Extracted slack is what sign-off reads, so a small margin is enough here.
set setup_margin(eco) 10

# What the routed database needs
# The repair below (buffers, resizing, legalization, then a detailed route of the changed
# nets) has margins of its own, since the route of the changed nets moves their neighbours'
# wires. A database that already meets the ECO's bars needs none of it: setup at the setup
# margin, no pin over a slew or capacitance limit (at the limits themselves, which sign-off
# reads), no register clock pin over the clock rescue threshold below, no router marker left
# by the route stage, and hold at the level's hold guard (eco_hold_guard: the flow's hold
# margin unless flow/LEVEL/eco.tcl sets it). Such a database is left as it is ("none"). One
# that misses only hold first tries threshold-voltage swaps, which change no wire
# (flow/stages/eco_swap.tcl, where the level's settings read it; "swap"); if they leave an
# endpoint under the guard, every swap is undone and the full repair runs ("full"). The router's passes each visit the whole die,
# 25 to 40 minutes a pass on the top, so a route of even a few changed nets costs the top
# about two hours.
# A level's flow/LEVEL/eco.tcl may set eco_hold_guard and source the swap procedures; the
# bank has none, so its ECO stage does not read them.
set eco_hold_guard $hold_margin
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
proc eco_setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc eco_hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
# Pins over a slew or capacitance limit, at the limits themselves (sta's fanout count is
# left out: on this build it crashes in CheckFanouts, and the kit's Liberty sets no fanout
# limit)
proc eco_limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
# Sign-off holds register clock pins to 60 ps at TT; this session times SS, where the bank's
# slowest register clock pins read 1.21 to 1.24 times their TT slew (bank of 1078db9:
# stage_data[95]_reg/CLK 73.15 ps at SS, 60.54 ps at TT, which failed sign-off's clock slew
# by 0.35 ps; the rescue threshold was then 1.1 times 1.2 times the limit, 79.2 ps, and let
# it through). A pin over 0.95 times 1.2 times the limit at SS (68.4 ps, or about 56.5 ps at
# TT) gets a clock buffer in the full repair (below).
set clock_slew_limit_ps 60.0
set clock_rescue_ps [expr {0.95 * 1.2 * $clock_slew_limit_ps}]
proc eco_worst_register_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set start_setup [eco_setup_wns]
set start_hold [eco_hold_wns]
set start_limits [eco_limit_violations]
set start_clock_slew [eco_worst_register_clock_slew]
set start_markers [count_route_markers $report_dir/route_drc.rpt eco]
puts [format "eco: at the start setup WNS %.2f ps, hold WNS %.2f ps (guard %.1f), %d pins over a limit, worst register clock slew %.1f ps, %d router markers" \
  $start_setup $start_hold $eco_hold_guard $start_limits $start_clock_slew $start_markers]
set edit_mode full
set swap_out [open $report_dir/eco_swaps.rpt w]
puts $swap_out "Threshold-voltage swaps for hold at the guard of $eco_hold_guard ps"
if {$start_setup >= $setup_margin(eco) && $start_limits == 0 && $start_clock_slew <= $clock_rescue_ps \
      && $start_markers == 0} {
  if {$start_hold >= $eco_hold_guard} {
    set edit_mode none
  } elseif {[info commands eco_hold_swaps] ne ""} {
    set swap_result [eco_hold_swaps $eco_hold_guard $setup_margin(eco) $swap_out]
    if {[string match "fail:*" $swap_result]} {
      puts $swap_out $swap_result
      puts "eco: swaps for hold [string range $swap_result 6 end]"
    } else {
      set edit_mode swap
      puts $swap_out "[llength $swap_result] cells swapped"
    }
  }
}
close $swap_out
puts "report: ECO edit mode $edit_mode"

# Placement before a round's edits: master and location of every instance
proc eco_placement_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Extraction, read at both corners
define_process_corner -ext_model_index 0 X
proc eco_extract {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  eco_read_spef $spef_file
  reload_flow_sdc {eco_read_spef $spef_file}
}

# Legalization of a round's new and resized cells, and a detailed route of the nets that
# changed. Returns the router's markers.
proc eco_place_and_route {before round} {
  global block report_dir
  # New cells keep a site clear on each side. Abutting an existing flop, a new hold buffer left
  # its scan-enable pin without an access point (DRT-1231) on the bank's first ECO.
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
  }
  detailed_placement
  if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells $added] -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets to route again
  # Only the nets on new, resized or moved cells are taken out and routed, for at most
  # eco_incremental_passes router passes. Markers left then are reported and not chased
  # further: on the bank of 8759445 the changed nets (repair_design and the slew rescue had
  # split 34 long nets of 12 to 45 loads) left 603 markers, all on the ECO's new nets and
  # their neighbours, that neither a full detailed route on the guides (33 minutes) nor a new
  # global route of the die and a full detailed route (25 minutes) changed by one, at the same
  # coordinates each time. The written database has no wire at those places (an M5 short
  # named on eco_slew_9_net6917 at 19.40, 31.85 um lies on net5281's wire alone; an M3
  # spacing marker at 26.09, 32.94 um touches no signal wire), and sign-off's routing check
  # of that database, read back in a session of its own, found no short and no spacing
  # marker there. Sign-off's routing check judges the written database.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    lappend changed $inst
  }
  proc take_out_wires {nets} {
    set count 0
    foreach net $nets {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    return $count
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted [take_out_wires [dict values $touched]]
  puts "eco: [llength $changed] new, resized or moved cells, $rerouted nets routed again"
  global_route -end_incremental
  global_connect
  check_supplies none

  # Detailed route
  # On the bank's first ECO the router stopped two minutes in with DRT-1231 on a scan-enable
  # pin next to a new hold buffer, a net that the ECO had not touched. The wires of every net
  # on that pin's cell are then taken out as well, and the router starts again, up to five
  # times. The procedure returns the router's markers.
  proc eco_detailed_route {tag route_args} {
    global report_dir block
    for {set attempt 1} {1} {incr attempt} {
      set route_log $report_dir/eco_route_${tag}_$attempt.log
      utl::teeFileBegin $route_log
      set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$route_args} message]
      utl::teeFileEnd
      if {!$failed} {
        break
      }
      set in [open $route_log]
      set text [read $in]
      close $in
      if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        error "eco: detailed route failed ($message), see $route_log"
      }
      set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name for the pin in DRT-1231"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      set cleared [take_out_wires $nets]
      puts "eco: DRT-1231 at $pin_name; $cleared nets of $inst_name taken out, route attempt [expr {$attempt + 1}]"
    }
    return [count_route_markers $report_dir/eco_drc.rpt eco]
  }

  set route_start [clock seconds]
  set eco_incremental_passes 12
  set markers [eco_detailed_route changed_$round [list -droute_end_iter [expr {$eco_incremental_passes - 1}]]]
  puts "eco: $markers markers after routing the changed nets ([expr {[clock seconds] - $route_start}] s)"
  puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s"
  return $markers
}

set eco_spef_current 0
if {$edit_mode eq "full"} {
  set before [eco_placement_snapshot]

  # Repair
  # Only new and resized cells may move. The rest are locked through legalization.
  global_route -start_incremental
  # Slew and capacitance keep 10% below their limits, since the route of the changed nets moves
  # their neighbours' wires.
  repair_design -slew_margin 10 -cap_margin 10

  # Nets that repair_design leaves over the slew limit on their extracted wire
  # repair_design buffers on a Steiner estimate of a net, so a net whose route went far around
  # an SRAM stays as it was: on the bank of deb7d51, format_map[1257]_reg/QN had 28 um between
  # its pins but 50 fF extracted and 654 ps of slew at SS, from a scan flop that the flow may
  # not resize, and it set the bank's worst setup (-38.1 ps). Each such net gets a buffer
  # beside its driver, which then drives the wire.
  # The kit's Liberty sets a default max_transition of 320 ps, which sign-off's electrical check
  # reads at SS.
  set max_slew_ps 320.0
  set rescue_limit [expr {0.9 * $max_slew_ps}]
  set rescue_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_$primary_suffix] 0]
  set dbu [$block getDbUnitsPerMicron]
  set rescued 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend loads $pin
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $rescue_limit} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set buffer_name eco_slew_$rescued
    insert_buffer -buffer_cell $rescue_cell -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "eco: %s drove %.0f ps of slew at SS; %s beside it drives its %d loads" \
      [get_full_name $driver] $worst $buffer_name [llength $loads]]
    incr rescued
  }
  puts "eco: $rescued nets over [format %.0f $rescue_limit] ps of slew given a buffer beside the driver"

  # Register clock pins over the clock slew limit
  # Sign-off holds register clock pins to 60 ps of slew at TT, and this session times SS, where
  # the bank's clock nets read 1.2 times their TT slew. The clock stage halves a wide byte along
  # its longer side, which on the bank of deb7d51 left format_map[66]_reg 21 um from the three
  # other registers of its half, across SRAM 1, at 79.3 ps at TT (95.5 ps at SS; the next pin
  # read 48.0 ps at TT). The register whose pin is slowest over the rescue threshold at SS
  # (clock_rescue_ps, set above) gets a clock buffer of its own beside it, one at a time, until
  # none is left; repair below times the buffer's delay.
  set clock_rescue_cell [lindex [get_lib_cells */[lindex $clock_buffers 0]] 0]
  for {set clock_rescued 0} {$clock_rescued < 20} {incr clock_rescued} {
    set worst ""
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst $pin
        set worst_slew $slew
      }
    }
    if {$worst_slew <= $clock_rescue_ps} {
      break
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $worst]] getLocation] x y
    set buffer_name eco_clock_$clock_rescued
    set inserted [insert_buffer -buffer_cell $clock_rescue_cell -net [get_nets -of_objects $worst] \
      -load_pins $worst -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} {
      error "eco: insert_buffer made no instance $buffer_name"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "eco: %s at %.1f ps of clock slew at SS; %s beside it" [get_full_name $worst] \
      $worst_slew $buffer_name]
  }
  puts "eco: $clock_rescued register clock pins over [format %.0f $clock_rescue_ps] ps at SS given a clock buffer"

  repair_timing -setup -setup_margin $setup_margin(eco)
  repair_timing -hold -hold_margin $hold_margin

  set markers [eco_place_and_route $before 1]

  # Second round on the extracted first round
  # An edit that splits a net leaves the net its extracted wire in this session (sta keeps a
  # net's parasitics when a pin leaves it, and the ECO has no estimate of its own), so repair
  # reads the driver's old load until the net is routed and extracted again. On the bank of
  # 1078db9, repair_design replaced a hold buffer 21 um from format_map[405]_reg by one beside
  # it; the register's QN then drove 2.4 fF where repair still read 5.0 fF, and
  # row_format[85]_reg/D went from +13.0 ps of hold at FF on the routed database to +4.7 ps
  # after the ECO, under the bank's 10 ps guard. So the first round's result is extracted, and
  # when its hold reads under the guard or its setup under zero, hold and setup are repaired
  # once more on those parasitics and the changed nets routed again. Setup between zero and
  # the ECO's margin does not start a second round: the margin is there for the route of the
  # changed nets, which is now behind it, and sign-off reads this extraction; a second round
  # costs the top a route of about 80 minutes. The second round adds buffers beside the
  # endpoints it repairs and removes none (-skip_buffer_removal: on the top of 1078db9 the
  # setup repair's buffer removal crashed OpenROAD in Resizer::stitchTrees after the first
  # round's route, and the round's database was lost with it), so what it changes in a
  # driver's load is small. The first round's database and SPEF are saved before it
  # (6_eco_round_1.odb and .spef), so that a second round that fails leaves them.
  # The database is written before the extraction, since extract_parasitics drops the
  # router's patch wires from the database in the session: the bank of 8759445, saved after
  # it, failed sign-off's routing check on 6,253 M2 minimum-area and 2,502 M3 corner-spacing
  # markers. With no second round the stage's database is that file. A second round's route
  # patches again the wires that it checks, as on the bank of 46dc15c, whose second round
  # followed this extraction and whose database passed sign-off's routing check.
  write_db $build_dir/6_eco_round_1.odb
  eco_extract $build_dir/6_eco_round_1.spef
  report_slack eco_round_1 "after the first ECO round, extracted"
  set round_setup [eco_setup_wns]
  set round_hold [eco_hold_wns]
  puts [format "eco: after the first round setup WNS %.2f ps, hold WNS %.2f ps, %d router markers" \
    $round_setup $round_hold $markers]
  if {$round_hold < $eco_hold_guard || $round_setup < 0.0} {
    puts "eco: second round"
    set before [eco_placement_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin(eco) -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    set markers [eco_place_and_route $before 2]
  } else {
    puts "eco: no second round"
    set eco_spef_current 1
  }
  puts "report: $markers detailed-route markers after the ECO"
} else {
  # No wire changed, so the router is not started, and the route stage's marker report
  # stands for this stage.
  set markers [count_route_markers $report_dir/route_drc.rpt eco]
  file copy -force $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
  puts "eco: no wire changed ($edit_mode), so the router was not started; the route stage left $markers markers"
  puts "report: $markers detailed-route markers after the ECO"
}
check_antennas -report_file $report_dir/eco_antenna.rpt

report_cell_counts eco
report_utilization eco
if {$eco_spef_current} {
  # The first round's database, written before its extraction (above)
  file copy -force $build_dir/6_eco_round_1.odb $build_dir/6_eco.odb
  puts "stage: wrote $build_dir/6_eco.odb (the first round's database)"
} else {
  save_stage 6_eco
}

# Extraction of the result (the first round's stands when no second round followed it)
if {$eco_spef_current} {
  file copy -force $build_dir/6_eco_round_1.spef $build_dir/6_eco.spef
} else {
  eco_extract $build_dir/6_eco.spef
}
report_slack eco "after the ECO, extracted"
report_setup eco
