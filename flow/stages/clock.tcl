# Clock tree stage: tree, SRAM clocks, timing repair at SS and FF, legal placement
source flow/lib/session.tcl
source flow/lib/scan.tcl

open_stage 4_place [list $setup_corner $hold_corner]
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers. We take the SRAMs off the clock net here and hang them on the register tree
# once it is built.
set sram_pins {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off the tree"

# Clock gates off the tree
# A level that sets clock_gates_on_leaves takes its clock gates' clock pins off the net too,
# and hangs each gate on the leaf net nearest to it once the tree is built, so that the
# registers behind a gate are clocked one gate delay after the free-running registers of
# their neighbourhood and no tree is built below the gate (see "Gates on the leaves" below).
set gate_pins {}
if {[info exists clock_gates_on_leaves] && $clock_gates_on_leaves} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      lappend gate_pins $pin
      $pin disconnect
    }
  }
  puts "clock: [llength $gate_pins] clock gate pins taken off the tree"
}

# Wide gated nets shared by two gates
# A byte's eight registers lie up to 48 um apart, and a gate that drives them alone left
# 192 ps of clock slew at TT on the far registers of the widest nets once routed (limit 60).
# A level that sets gate_clone_span_um gives each gate whose registers span more than that
# (x plus y) a twin with the same enable and test enable: the registers are split in two
# halves along the longer side, and each gate sits at the middle of its half. Both gates
# stay one gate delay from the tree, so the gated registers' arrival does not move (a
# buffer behind the gate instead moved it by a buffer delay and put 1,836 hold cells on
# the output ports).
if {[llength $gate_pins] > 0 && [info exists gate_clone_span_um]} {
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {round($gate_clone_span_um * $dbu)}]
  set clones 0
  set spans {}
  foreach pin $gate_pins {
    set gate [$pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend spans [expr {($span_x + $span_y) / double($dbu)}]
    if {$span_x + $span_y <= $span_limit} {
      continue
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    set twin [odb::dbInst_create $block [$gate getMaster] clkgate_twin_$clones]
    set twin_net [odb::dbNet_create $block clkgate_twin_${clones}_gclk]
    foreach pin_name {ENA SE} {
      [$twin findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    [$twin findITerm GCLK] connect $twin_net
    foreach load [lindex $groups 1] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    foreach inst [list $gate $twin] group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    lappend gate_pins [$twin findITerm CLK]
    incr clones
  }
  set spans [lsort -real $spans]
  puts [format "clock: gated nets span %.1f to %.1f um (median %.1f); %d over %.1f um shared with a twin gate" \
    [lindex $spans 0] [lindex $spans end] [lindex $spans [expr {[llength $spans] / 2}]] \
    $clones $gate_clone_span_um]
}

# Tree
# A level with trees of its own design builds them in flow/LEVEL/clock.tcl.
set tree_start [clock seconds]
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
} else {
  # Without -obstruction_aware and a 25 um cluster limit, one branch net of the bank's tree
  # ran from the middle column across an SRAM to 13 leaf buffers in the far channel. Global
  # routing made it 250 um long, with 160 ps to its far leaves at FF, and hold repair could
  # not follow (SS setup -313 ps, FF hold -36 ps after repair at global route).
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_max_diameter 25 -balance_levels \
    -obstruction_aware -repair_clock_nets
}
puts "clock: tree built in [expr {[clock seconds] - $tree_start}] s"

# Gated branches
# The tree builder gives every clock gate's output net a small tree of its own, with the root
# buffer at its head, to balance it against the register tree. In the bank that was three
# BUFx24 behind each of the 176 byte gates, 535 in all and 234 um2 (7% of the cell area),
# packed into the configuration rows, which reached 92% in 10 um bins. Behind a gate, where a
# branch drives eight registers, every buffer becomes the smallest clock buffer. Repair
# after the tree deals with the arrival that this moves.
set small_clock_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$load getName]]} {
        continue
      }
      if {[$load getMaster] ne $small_clock_buffer} {
        $load swapMaster $small_clock_buffer
        incr resized
      }
      lappend nets [[$load findITerm Y] getNet]
    }
  }
}
puts "clock: $resized clock buffers behind clock gates resized to [$small_clock_buffer getName]"

# Gates on the leaves
# With the tree builder's own trees below the bank's 176 byte gates (commit 8a42ced), each
# gate's eight registers were clocked through three BUFx4 of their own, 528 buffers and 200
# more in front of the gates to bring them to the free registers' mean, 272 clock cells for
# 198 registers in the densest 200 um2 of the configuration rows. Their registers launch the
# format map into the free-running stage-5 registers, bit for bit, and at the mean arrival
# that took 954 hold-buffer chains at global route; they capture from 32 shared write-data
# bits. Here the gates are gathered in clusters of up to eight within gate_cluster_um, and
# each cluster gets one leaf buffer of its own, fed from the net that feeds the nearest leaf
# buffer. The gates' registers are then clocked one gate delay after the leaves' registers:
# the 1,280 format paths gain that delay for hold, and the write-data paths, whose buffers are
# shared, lose it. Hanging the gates straight on the nearest leaf nets put up to 53 gates on
# one leaf, since the leaves sit among the free registers, and the gated registers came 21
# to 56 ps late.
# A cluster's buffer sits beside the driver of the net that feeds it, so that the long wire to
# the gates is its own load, not a stub on a net that clocks other leaves. Moved one level up
# with the buffer left at the gates, 25 such stubs on the level-2 nets slowed a level-3 buffer
# to 145 ps at SS and spread the registers' arrival over 106 ps at FF.
# Placed straight beside the driver, the cluster buffers of one feed stood on one stretch of
# rail with the driver, and the bank's static drop rose from 0.66% to 1.24% there (limit
# 0.7%). A level that sets cluster_buffer_spacing_um keeps them that far apart: each buffer
# takes the free point, on a grid of half that pitch within twice that distance of its
# anchor, that is nearest the anchor, clear of the SRAMs.
# The anchor is the driver, or with cluster_buffer_reach the point that far (a fraction) along
# the way from the driver to the gates. The configuration rows at the bank's north edge lie 25
# to 40 um from the nearest level-3 driver, and a buffer beside the driver drove that wire
# alone: 46 ps of Elmore delay to its gates at TT on the placement estimate.
proc clock_buffer_beside_driver {buffer net x y} {
  set target_x $x
  set target_y $y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  if {[info exists ::cluster_buffer_reach]} {
    set x [expr {round($x + $::cluster_buffer_reach * ($target_x - $x))}]
    set y [expr {round($y + $::cluster_buffer_reach * ($target_y - $y))}]
    set target_x $x
    set target_y $y
  }
  if {[info exists ::cluster_buffer_spacing_um]} {
    set block [$buffer getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set spacing [expr {round($::cluster_buffer_spacing_um * $dbu)}]
    set step [expr {$spacing / 2}]
    set core [$block getCoreArea]
    set taken {}
    foreach inst [$block getInsts] {
      if {$inst ne $buffer && [string match clkgate_leaf_* [$inst getName]]
          && [$inst getPlacementStatus] ne "NONE"} {
        lappend taken [$inst getLocation]
      }
    }
    set best ""
    for {set i -4} {$i <= 4} {incr i} {
      for {set j -4} {$j <= 4} {incr j} {
        set cx [expr {$x + $i * $step}]
        set cy [expr {$y + $j * $step}]
        if {$cx < [$core xMin] || $cy < [$core yMin] || $cx > [$core xMax] - $step
            || $cy > [$core yMax] - $step} {
          continue
        }
        set clear 1
        foreach box $::sram_boxes {
          lassign $box x0 y0 x1 y1
          if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            set clear 0
          }
        }
        foreach point $taken {
          lassign $point px py
          if {abs($px - $cx) + abs($py - $cy) < $spacing} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        set distance [expr {abs($cx - $target_x) + abs($cy - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lassign $best x y
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

if {[llength $gate_pins] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    error "clock: no leaf buffers to feed the clock gates from"
  }
  set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$primary_suffix]
  if {$gate_master eq "NULL"} {
    error "clock: no ICGx5 in the kit"
  }
  set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($gate_cluster_um * $dbu)}]

  # Gates in clusters, west to east
  set open {}
  foreach pin $gate_pins {
    lassign [[$pin getInst] getLocation] x y
    lappend open [list $x $y $pin]
  }
  set open [lsort -integer -index 0 $open]
  set clusters 0
  while {[llength $open] > 0} {
    lassign [lindex $open 0] seed_x seed_y
    set near {}
    foreach entry $open {
      lassign $entry x y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $reach} {
        lappend near [list $distance $entry]
      }
    }
    set members {}
    foreach item [lrange [lsort -integer -index 0 $near] 0 7] {
      lappend members [lindex $item 1]
    }
    set rest {}
    foreach entry $open {
      if {[lsearch -exact $members $entry] < 0} {
        lappend rest $entry
      }
    }
    set open $rest
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]

    # Fed from the net above the nearest leaf buffer
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $leaf_master clkgate_leaf_$clusters]
    set gate_net [odb::dbNet_create $block clkgate_leaf_${clusters}_net]
    $gate_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $gate_net
    clock_buffer_beside_driver $buffer $feed $x $y
    foreach entry $members {
      set pin [lindex $entry 2]
      $pin connect $gate_net
      set gate [$pin getInst]
      # A gate drives its eight registers alone, and a byte's registers lie up to 50 um
      # apart, since each format byte steers slots across the bank. ICGx3 left 83 ps of
      # slew at SS on those nets, so the gates become ICGx5 (0.06 um2 more than ICGx1).
      if {[$gate getMaster] ne $gate_master} {
        $gate swapMaster $gate_master
      }
    }
    incr clusters
  }
  puts "clock: [llength $gate_pins] clock gates on $clusters leaf buffers of their own"

  # Gated registers no later than gate_clock_offset after the free ones
  # A level that sets gate_clock_offset moves late clusters' feeds up the tree. Fed beside the leaves, the gated registers came 29 to 48 ps after the free registers' mean
  # at FF (long feeds from leaves that sit among the free registers), which would move the
  # mean that the port budgets count from by 16 ps at FF and twice that at SS. A cluster whose
  # registers are later than the offset by more than half a buffer takes its feed one level
  # up the tree, once.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set free {}
  set cluster_arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set feed_net [[$driver findITerm CLK] getNet]
      dict lappend cluster_arrivals [$feed_net getName] $arrival
    } else {
      lappend free $arrival
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
  set moved 0
  set offsets {}
  dict for {net_name arrivals} $cluster_arrivals {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $free_mean}]
    lappend offsets $offset
    if {![info exists gate_clock_offset] || $offset <= $gate_clock_offset + 7.0} {
      continue
    }
    set buffer [$block findInst [string range $net_name 0 end-4]]
    set input [$buffer findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    lassign [$buffer getLocation] x y
    clock_buffer_beside_driver $buffer $upper $x $y
    incr moved
  }
  puts [format "clock: gated registers %.1f to %.1f ps after the free mean (FF, early); %d clusters fed one level up" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $moved]
}

# SRAM clock pins onto the register tree
# The tree builder drives the clock gates from a tree of their own (core_clk, about 100 ps
# shallower) and the registers from core_clk_regs. Each SRAM gets a clock buffer of its own,
# fed from the net one level above the nearest leaf buffer that no other SRAM uses and
# placed beside that leaf, so the SRAM is clocked with the registers of its neighbourhood.
# Hanging the pin straight on that net loaded it with the SRAM's 25 fF clock pin and slowed
# the leaf buffers below it by 60 ps. A buffer placed at the SRAM pin instead lengthened
# that net, and its input slew reached 410 ps at global route.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] < [llength $sram_pins]} {
  error "clock: [llength $leaves] leaf buffers for [llength $sram_pins] SRAMs"
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach pin $sram_pins {
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) \
      + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaves [lsearch -all -inline -not -exact $leaves $best]
  set net [[$best findITerm A] getNet]

  set sram [$pin getInst]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_[llength $leaves]]
  set sram_net [odb::dbNet_create $block clknet_sram_[llength $leaves]]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/clk on %s, fed from %s ahead of %s, %.1f um away" [$sram getName] \
    [$buffer getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Clock gates at the registers' mean arrival (flow/stages/clock_gates.tcl)
source flow/stages/clock_gates.tcl
balance_clock_gates $report_dir/clock_gates.rpt

detailed_placement

# Scan chains by clock net
restitch_scan_chains_by_leaf $scan_chains $report_dir/scan_leaves.rpt

# Port delays against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
reload_flow_sdc {estimate_parasitics -placement}
check_clock_insertion $report_dir/clock_insertion.rpt

# Repair
# Hold buffers may not take an endpoint's setup slack below the setup repair target. Unguarded,
# the hold buffers that one late register needed went on the shared net of its input pin: on
# the top of the fifth build the core_rst_n pin took five, 125 ps at SS, for core_rst_n_q_reg,
# and the AXI READY registers behind the same pin lost them from their setup slack, down to
# +21.5 ps.
repair_timing -setup -setup_margin $setup_repair(clock)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_repair(clock)

# Legal placement
# Legalizing the hold cells moves their neighbours and took about 5 ps from FF hold, so hold
# is repaired once more on the legal placement.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_repair(clock)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the tree and repair cells
global_connect
check_supplies none

# Slack by corner
set out [open $report_dir/clock_slack.rpt w]
puts $out "Slack after clock tree synthesis (ps)"
puts $out [format "  %-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner [list $setup_corner $hold_corner] {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  puts $out [format "  %-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
  puts [format "report: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner {*}$figures]
}
close $out

# Tree: skew, insertion and the slew at the sinks
utl::redirectFileBegin $report_dir/clock_tree.rpt
report_clock_skew -setup
report_clock_skew -hold
utl::redirectFileEnd

# Clock-gate pins are left out of insertion and skew, because their own tree is meant to
# arrive earlier by the gate's delay, and so are the bank pins at the top, which are clocked
# early by the bank's own insertion. Late arrival is SS's, early arrival FF's.
set sinks 0
set late {}
set early {}
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]
      || [[[sta::sta_to_db_pin $pin] getInst] isBlock]
         && [[[sta::sta_to_db_pin $pin] getInst] getMaster] ne [[ord::get_db] findMaster $sram_master]} {
    continue
  }
  incr sinks
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set late [lsort -real $late]
set early [lsort -real $early]
set out [open $report_dir/clock_sinks.rpt w]
puts $out "Clock at the $sinks register and SRAM clock pins (ps)"
puts $out [format "  %-8s %9s %9s %9s %9s" corner earliest mean latest skew]
foreach corner [list $setup_corner $hold_corner] arrivals [list $late $early] {
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "  %-8s %9.1f %9.1f %9.1f %9.1f" $corner $first $mean $last \
    [expr {$last - $first}]]
  puts [format "report: %s insertion %.1f to %.1f ps, skew %.1f ps" $corner $first $last \
    [expr {$last - $first}]]
}
puts $out [format "Worst slew %.1f ps at %s (SS, which bounds TT)" $worst_slew $worst_pin]
close $out
puts [format "report: worst sink clock slew %.1f ps at %s" $worst_slew $worst_pin]

# Reports
report_setup clock
report_cell_counts clock
report_utilization clock
save_stage 5_clock
