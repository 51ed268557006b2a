# Clock gates brought to the registers' mean arrival (sourced by the clock stage)
#
# The tree builder drives the clock gates from a tree of their own and balances it against the
# register tree only coarsely. In the bank (routed, commit 0aea5c4) the 1,408 registers behind
# the 176 byte gates were clocked 18 ps before the 1,864 free-running ones on average at SS and
# at FF, and those near the tree's root up to 65 ps before the registers that read them
# (format_map to row_format). Hold repair answered with about 2,500 of the bank's 3,434 hold
# cells, 583 of them packed into four 10 um bins of the configuration rows, where a third of
# the router's markers were.
#
# Here each gate gets clock buffers in front of its clock pin, one a round, until the mean
# arrival of its registers is within half a buffer's delay of the mean arrival of the
# registers on the same clock that no gate drives. Arrival is the early one at the hold corner
# (FF), on placement estimates, since the cost of the offset is hold repair; the first round
# assumes 14 ps for a buffer and later rounds use what the last round's buffers added.

# The clock port that a clock pin's tree starts from, and whether a clock gate is on the way
proc clock_gate_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $gate]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $gate]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return [list "" $gate]
      }
      set net [$input getNet]
    }
  }
  error "clock: no clock port within 40 stages of [[$iterm getInst] getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival of every register, grouped by clock port and by the gate in front of it
proc clock_gate_arrivals {} {
  set block [ord::get_db_block]
  set free [dict create]
  set gated [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [clock_gate_source $clock_pin] port gate
    if {$port eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {$gate eq ""} {
      dict lappend free $port $arrival
    } else {
      dict lappend gated [$gate getName] [list $port $arrival]
    }
  }
  return [list $free $gated]
}

proc balance_clock_gates {report_file {rounds 10}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_cell [lindex [get_lib_cells */[lindex $::clock_buffers 0]] 0]
  set stage_delay 14.0
  set added 0
  set previous [dict create]
  set last_early {}
  # The stage reads the SDC again once the tree is built; until then the clocks are ideal.
  set_propagated_clock [all_clocks]
  set out [open $report_file w]
  puts $out "Clock gates brought to the mean arrival of the free-running registers (early arrival, ps)"
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [clock_gate_arrivals] free gated
    set early {}
    set offsets {}
    set current [dict create]
    foreach gate [dict keys $gated] {
      set entries [dict get $gated $gate]
      set port [lindex $entries 0 0]
      if {![dict exists $free $port]} {
        continue
      }
      set arrivals {}
      foreach entry $entries {
        lappend arrivals [lindex $entry 1]
      }
      set offset [expr {[mean $arrivals] - [mean [dict get $free $port]]}]
      lappend offsets $offset
      dict set current $gate $offset
      if {$offset < -$stage_delay / 2.0} {
        lappend early $gate
      }
    }
    # What the last round's buffer added to each gate that got one
    set steps {}
    foreach gate $last_early {
      if {[dict exists $current $gate] && [dict exists $previous $gate]} {
        lappend steps [expr {[dict get $current $gate] - [dict get $previous $gate]}]
      }
    }
    if {[llength $steps] > 0} {
      puts $out [format "  round %d: a buffer added %.1f ps on average (%.1f to %.1f)" $round \
        [mean $steps] [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]]
      set stage_delay [mean $steps]
    }
    set previous $current
    set summary [format "round %d: %d gates, offset %.1f mean, %.1f to %.1f; %d early" $round \
      [llength $offsets] [mean $offsets] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] [llength $early]]
    puts $out "  $summary"
    puts "clock: $summary"
    if {[llength $early] == 0 || $round == $rounds} {
      break
    }
    set last_early $early
    foreach gate $early {
      set inst [$block findInst $gate]
      set clock_net [get_nets [[[$inst findITerm CLK] getNet] getName]]
      lassign [$inst getLocation] x y
      set name clkgate_delay_${round}_$added
      set inserted [insert_buffer -buffer_cell $buffer_cell -net $clock_net \
        -load_pins [get_pins $gate/CLK] -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
      set buffer [$block findInst [get_full_name $inserted]]
      if {$buffer eq "NULL"} {
        error "clock: insert_buffer made no instance $name"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr added
    }
  }
  puts $out "  $added buffers ([$buffer_cell name]) in front of clock gates"
  close $out
  puts "clock: $added clock buffers in front of clock gates"
  return $added
}
