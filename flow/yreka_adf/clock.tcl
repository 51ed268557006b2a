# Top clock trees: the core_clk trunk along the spine and the cfg_clk tree

set dbu [$block getDbUnitsPerMicron]
set trunk_cell [lindex $clock_buffers end]
set delay_cell [lindex $clock_buffers 0]
set trunk_cells {}
set bank_groups {}

# Trunk, tap and delay nets get double spacing at the layer's own width as they are made, so
# that the wire estimates we balance with already see the rule. The width stays single: on M6
# and M7 the kit's deck forbids a width that is an even multiple of the minimum (M6.W.3,
# M7.W.3, flagged on a piece shorter than 641 nm), and their width table allows only 32 nm and
# then 160 nm. The top of 7f27fab, whose trunk was double width on M6 and M7, showed 4 M6.W.3
# markers in its whole sign-off run (runs/clean-rebuild.rst); its trunk nets were the only
# wires of that width (its straps are wider), though the pieces under the markers were not
# looked at before that database was lost. On M2 to M5 the route stage already held the rule
# to single width (flow/yreka_adf/route.tcl).
create_ndr -name clock_trunk -width {*1} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]

# Trunk repeater spacing (um)
set trunk_segment 100.0

# Clock buffer centred at x, y (um), driving a new clock net
proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  $output setNonDefaultRule $::trunk_rule
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  lappend ::trunk_cells $inst
  return $output
}

# Repeaters from one point to another
proc trunk_chain {name input from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set net [trunk_buffer ${name}_$i $::trunk_cell [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

# Binary split over the bank columns, giving column and node net pairs. The points that the
# trunk passes on its way to each column are kept in column_paths.
proc trunk_split {name input from columns {path {}}} {
  set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
  set net [trunk_chain $name $input $from [list $x $::spine_y]]
  lappend path [list $x $::spine_y]
  if {[llength $columns] == 1} {
    dict set ::column_paths [lindex $columns 0] $path
    return [list [lindex $columns 0] $net]
  }
  set half [expr {([llength $columns] + 1) / 2}]
  return [concat \
    [trunk_split ${name}_west $net [list $x $::spine_y] [lrange $columns 0 $half-1] $path] \
    [trunk_split ${name}_east $net [list $x $::spine_y] [lrange $columns $half end] $path]]
}

proc trunk_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [expr {[llength $iterms] * double($::dbu)}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest_column {x} {
  set best ""
  foreach column [dict keys $::column_nodes] {
    if {$best eq "" || abs($column - $x) < abs($best - $x)} {
      set best $column
    }
  }
  return $best
}

# Registers reached through logic from nets
proc registers_reached {nets direction} {
  set found {}
  set seen [dict create]
  set queue $nets
  set near [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set far [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $near} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::register_domain $inst]} {
        lappend found $inst
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_mterm [$other getMTerm]
        if {[$other_mterm getSigType] eq "SIGNAL" && [$other_mterm getIoType] eq $far} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Bank insertion at one corner, from the clock-tree arcs of the bank's timing view. The
# midpoint of the two arcs stands for the mean arrival at the bank's own registers.
proc bank_insertion {corner cell pin} {
  foreach file [dict get $::level_libs $corner] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "\\n *cell *\\(\"?$cell\"?\\)" $text]} {
      continue
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "clock: $file is not in ps"
    }
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern {timing_type : TYPE;\s*cell_rise\(scalar\)[^v]*values\("([-0-9.eE+]+)"}
      set pattern [string map [list TYPE $type] $pattern]
      if {$start < 0 || ![regexp $pattern $group -> delay]} {
        error "clock: $file has no $type arc on $pin"
      }
      lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
  }
  error "clock: no view of $cell at $corner"
}

# Mean arrival, late at the setup corner and early at the hold corner
proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay buffers in front of a group's load
proc add_delay {name} {
  set load $::balance_load($name)
  set net [trunk_buffer $::balance_prefix($name)_delay_[incr ::delay_count($name)] \
    $::delay_cell {*}[trunk_centre [list $load]] [$load getNet]]
  $load disconnect
  $load connect $net
}

proc remove_delay {name} {
  set load $::balance_load($name)
  set net [$load getNet]
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  $load disconnect
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $load connect $input
  incr ::delay_count($name) -1
}

# Delay buffers until each group meets the target
# The step comes from the group's last change, because the first buffer in front of a tap
# costs more than the next ones.
proc balance_groups {groups late {early ""}} {
  foreach name $groups {
    set step($name) {}
    if {![info exists ::delay_count($name)]} {
      set ::delay_count($name) 0
    }
  }
  for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    foreach name $groups {
      set before_late($name) [mean_arrival $::balance_pins($name) max]
      set before_early($name) [mean_arrival $::balance_pins($name) min]
      lassign $::balance_offset($name) offset_late offset_early
      set need_late [expr {$late - $offset_late - $before_late($name)}]
      if {[llength $step($name)] == 0} {
        set count [expr {$need_late > 5.0 ? 1 : 0}]
      } elseif {$early eq ""} {
        set count [expr {round($need_late / [lindex $step($name) 0])}]
      } else {
        lassign $step($name) step_late step_early
        set need_early [expr {$early - $offset_early - $before_early($name)}]
        set count 0
        set best [expr {max(abs($need_late), abs($need_early))}]
        set last [expr {int(ceil($need_late / $step_late))}]
        for {set n [expr {-$::delay_count($name)}]} {$n <= $last} {incr n} {
          set error [expr {max(abs($need_late - $n * $step_late), \
            abs($need_early - $n * $step_early))}]
          if {$error < $best} {
            set best $error
            set count $n
          }
        }
      }
      set count [expr {max($count, -$::delay_count($name))}]
      set added($name) $count
      for {set i 0} {$i < $count} {incr i} {
        add_delay $name
      }
      for {set i 0} {$i > $count} {incr i -1} {
        remove_delay $name
      }
      incr changed [expr {abs($count)}]
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    foreach name $groups {
      if {$added($name) != 0} {
        set late_step [expr {([mean_arrival $::balance_pins($name) max] \
          - $before_late($name)) / $added($name)}]
        set early_step [expr {([mean_arrival $::balance_pins($name) min] \
          - $before_early($name)) / $added($name)}]
        if {$late_step > 1.0 && $early_step > 0.5} {
          set step($name) [list $late_step $early_step]
        }
      }
    }
  }
}

# Sinks by kind
set core_net [[$block findBTerm core_clk] getNet]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set register_domain [dict create]
set register_pin [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_pin $iterm $pin
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq $cfg_net} {
    dict set register_domain $inst cfg
  } else {
    dict set register_domain $inst core
  }
}

set banks {}
set gates {}
set core_registers {}
foreach iterm [$core_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend banks $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend core_registers $iterm
  }
}
set cfg_registers [$cfg_net getITerms]
foreach iterm $cfg_registers {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    error "clock: [[$iterm getInst] getName] gates cfg_clk, which this tree does not handle"
  }
}
if {[llength $banks] == 0} {
  error "clock: core_clk reaches no bank"
}
puts "clock: core_clk reaches [llength $banks] banks, [llength $gates] clock gates and\
  [llength $core_registers] registers, cfg_clk [llength $cfg_registers] registers"

set gated_nets {}
foreach iterm $gates {
  lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# Port registers
# Each signal port's registers are found through its logic. Scan ports are left out,
# because chain heads and tails lie anywhere along the spine and only shift at 10 ns.
set port_registers(west) {}
set port_registers(east) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {core_clk cfg_clk} \
    || [string match scan_* $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set side west
    set direction forward
  } else {
    set side east
    set direction backward
  }
  foreach inst [registers_reached [list [$bterm getNet]] $direction] {
    if {[dict get $register_domain $inst] eq "core"} {
      lappend port_registers($side) $inst
    }
  }
}
set port_side [dict create]
foreach side {east west} {
  foreach inst [lsort -unique $port_registers($side)] {
    dict set port_side $inst $side
  }
}

# Configuration bridge
# Registers on either side of a crossing between cfg_clk and core_clk
set core_bridge {}
set cfg_bridge {}
foreach iterm $cfg_registers {
  set inst [$iterm getInst]
  set outputs {}
  set inputs {}
  foreach other [$inst getITerms] {
    set mterm [$other getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || $other eq $iterm} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$other getNet]
    } else {
      lappend inputs [$other getNet]
    }
  }
  set found [concat [registers_reached $outputs forward] [registers_reached $inputs backward]]
  foreach other $found {
    if {[dict get $register_domain $other] eq "core"} {
      lappend core_bridge $other
      lappend cfg_bridge $iterm
    }
  }
}
if {[llength $core_bridge] == 0} {
  error "clock: no core_clk register talks to a cfg_clk register"
}
set core_bridge [lsort -unique $core_bridge]
set core_bridge_pins {}
foreach inst $core_bridge {
  foreach iterm [$inst getITerms] {
    if {[dict exists $register_pin $iterm]} {
      lappend core_bridge_pins [dict get $register_pin $iterm]
    }
  }
}

# Spine and bank columns
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set spine_low [$die yMin]
set spine_high [$die yMax]
set columns {}
foreach iterm $banks {
  set box [[$iterm getInst] getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 < $die_middle} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  set pin_box [$iterm getBBox]
  lappend columns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
}
set spine_y [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
set columns [lsort -real -unique $columns]

# Trunk from the core_clk port to the centre of the spine, then split to the columns
set port_box [[$block findBTerm core_clk] getBBox]
set core_box [$block getCoreArea]
set root_x [expr {max([$port_box xMax], [$core_box xMin]) / double($dbu) + 2.0}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root [trunk_buffer core_clk_root $clock_root_buffer $root_x $root_y $core_net]
set column_nodes [trunk_split core_clk_trunk $root [list $root_x $root_y] $columns]

# Bank drivers, one beside each pin
foreach iterm $banks {
  set inst [$iterm getInst]
  if {![regexp {(\d+)} [$inst getName] -> number]} {
    error "clock: cannot read the bank number of [$inst getName]"
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < $spine_y ? $y + 2.0 : $y - 2.0}]
  set column [nearest_column $x]
  $iterm disconnect
  set net [trunk_buffer core_clk_bank_$number $clock_root_buffer $x $y \
    [dict get $column_nodes $column]]
  $iterm connect $net
  set name bank_$number
  lappend bank_groups $name
  set balance_prefix($name) core_clk_$name
  set balance_pins($name) [list [dict get $register_pin $iterm]]
  set balance_load($name) [[[$net getFirstOutput] getInst] findITerm A]
}

# Register groups
# Each group's tap stands at the centre of its sinks and hangs from the nearest column node.
# Port registers are split by column too, or one tree would span the spine wherever
# placement scattered them.
# The bridge's core_clk registers get a group of their own, built like the cfg_clk tree below.
set groups [dict create gates $gates bridge {}]
foreach column $columns {
  dict set groups column_[lsearch $columns $column] {}
}
foreach iterm $core_registers {
  lassign [trunk_centre [list $iterm]] x y
  set index [lsearch $columns [nearest_column $x]]
  set inst [$iterm getInst]
  if {$inst in $core_bridge && ![dict exists $port_side $inst]} {
    dict lappend groups bridge $iterm
  } elseif {[dict exists $port_side $inst]} {
    dict lappend groups [dict get $port_side $inst]_$index $iterm
  } else {
    dict lappend groups column_$index $iterm
  }
}

set clock_nets {}
set register_groups {}
dict for {name iterms} $groups {
  if {[llength $iterms] == 0} {
    continue
  }
  lassign [trunk_centre $iterms] x y
  set column [nearest_column $x]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set tap [trunk_chain core_clk_tap_$name [dict get $column_nodes $column] \
    [list $column $spine_y] [list $x $y]]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend clock_nets [$tap getName]
  lappend register_groups $name
  set balance_prefix($name) core_clk_$name
  set balance_load($name) [[[$tap getFirstOutput] getInst] findITerm A]
  set balance_pins($name) {}
  foreach iterm $iterms {
    if {$name eq "gates"} {
      foreach gated [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {[dict exists $register_pin $gated]} {
          lappend balance_pins($name) [dict get $register_pin $gated]
        }
      }
    } else {
      lappend balance_pins($name) [dict get $register_pin $iterm]
    }
  }
  puts [format "clock: tap %s at %.1f, %.1f um from column %.1f, %d sinks" $name $x $y \
    $column [llength $iterms]]
}

# cfg_clk tree
set port_box [[$block findBTerm cfg_clk] getBBox]
set cfg_root_x [expr {max([$port_box xMax], [$core_box xMin]) / double($dbu) + 2.0}]
set cfg_root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
foreach iterm $cfg_registers {
  $iterm disconnect
}
set cfg_root [trunk_buffer cfg_clk_root $clock_root_buffer $cfg_root_x $cfg_root_y $cfg_net]

# cfg_clk runs the core_clk trunk's route to the bridge group's column, five rows beside it,
# with the same repeaters at the same spacing, and then taps its registers as the bridge
# group does. Its earlier tree was a chain of delay buffers beside the port. That matched
# core_clk at SS but came 102 ps early at FF on the routed top (hold -18.3 ps), because the
# cells speed up from SS to FF far more than the trunk's wire does.
if {[llength [dict get $groups bridge]] == 0} {
  error "clock: the bridge's core_clk registers all sit behind gates or on ports"
}
lassign [trunk_centre [dict get $groups bridge]] bridge_x
set cfg_offset 1.35
set cfg_path_net $cfg_root
set from [list $cfg_root_x $cfg_root_y]
set leg 0
foreach point [dict get $column_paths [nearest_column $bridge_x]] {
  lassign $point x y
  set to [list $x [expr {$y + $cfg_offset}]]
  set cfg_path_net [trunk_chain cfg_clk_trunk_[incr leg] $cfg_path_net $from $to]
  set from $to
}
set cfg_tap [trunk_chain cfg_clk_tap $cfg_path_net $from [trunk_centre $cfg_registers]]
foreach iterm $cfg_registers {
  $iterm connect $cfg_tap
}
lappend clock_nets [$cfg_tap getName]
set balance_load(cfg) [[[$cfg_tap getFirstOutput] getInst] findITerm A]
set balance_prefix(cfg) cfg_clk

# Trees below the taps
# Nets behind clock gates are listed too, or they would get no tree.
foreach net $gated_nets {
  lappend clock_nets [$net getName]
}

# Our buffers stay FIRM while the tree is built, because the tree builder clones the driver
# of a listed net whose sinks lie far apart and leaves the clone's net without a tree.
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}

# Balance
# Derates are set to 1 while we balance, so that arrivals are nominal. The stage reads the
# SDC again after this file, which restores them.
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
estimate_parasitics -placement

# Each bank pin is clocked early by the bank's own insertion, so that the bank's registers
# and ours arrive together, as the bank's port budgets assume.
set bank_cell [[[lindex $banks 0] getInst] getMaster]
set bank_pin [[[lindex $banks 0] getMTerm] getName]
set bank_delay [bank_insertion $setup_corner [$bank_cell getName] $bank_pin]
set bank_delay_fast [bank_insertion $hold_corner [$bank_cell getName] $bank_pin]
puts [format "clock: bank insertion from its view %.1f ps at %s, %.1f ps at %s" \
  $bank_delay $setup_corner $bank_delay_fast $hold_corner]

# The slowest group at the setup corner sets the target. Only that corner is balanced here,
# because the banks' own trees scale from SS to FF differently from ours.
set target 0.0
foreach name [concat $register_groups $bank_groups] {
  if {$name in $bank_groups} {
    set balance_offset($name) [list $bank_delay $bank_delay_fast]
  } else {
    set balance_offset($name) {0.0 0.0}
  }
  set target [expr {max($target, \
    [mean_arrival $balance_pins($name) max] + [lindex $balance_offset($name) 0])}]
}
balance_groups [concat $register_groups $bank_groups] $target

# A delay buffer in front of a bank driver moves the bank by about twice the step of our
# taps, so the banks can end up to a step late. Our registers then follow the banks.
set bank_late 0.0
foreach name $bank_groups {
  set bank_late [expr {$bank_late + [mean_arrival $balance_pins($name) max] + $bank_delay}]
}
set bank_late [expr {$bank_late / [llength $bank_groups]}]
set register_late 0.0
foreach name $register_groups {
  set register_late [expr {$register_late + [mean_arrival $balance_pins($name) max]}]
}
set register_late [expr {$register_late / [llength $register_groups]}]
if {$bank_late > $register_late} {
  balance_groups $register_groups $bank_late
}

# cfg_clk against core_clk at the bridge, at both corners
set balance_pins(cfg) {}
foreach iterm [lsort -unique $cfg_bridge] {
  lappend balance_pins(cfg) [dict get $register_pin $iterm]
}
set balance_offset(cfg) {0.0 0.0}
balance_groups cfg [mean_arrival $core_bridge_pins max] [mean_arrival $core_bridge_pins min]

# Figures
foreach name [concat $register_groups $bank_groups cfg] {
  set delays [expr {[info exists delay_count($name)] ? $delay_count($name) : 0}]
  lassign $balance_offset($name) offset_late offset_early
  puts [format "clock: %-9s %2d delay buffers, %6.1f ps at %s, %6.1f ps at %s%s" $name $delays \
    [expr {[mean_arrival $balance_pins($name) max] + $offset_late}] $setup_corner \
    [expr {[mean_arrival $balance_pins($name) min] + $offset_early}] $hold_corner \
    [expr {$offset_late > 0 ? ", the bank's insertion included" : ""}]]
}
puts [format "clock: bridge at %s, core_clk %.1f ps, cfg_clk %.1f ps" $setup_corner \
  [mean_arrival $core_bridge_pins max] [mean_arrival $balance_pins(cfg) max]]
puts [format "clock: bridge at %s, core_clk %.1f ps, cfg_clk %.1f ps" $hold_corner \
  [mean_arrival $core_bridge_pins min] [mean_arrival $balance_pins(cfg) min]]

# A view written before the bank's own tree puts the bank's whole clock net on its pin,
# which no driver here can switch within the clock slew limit.
foreach name $bank_groups {
  set slew [get_property [lindex $balance_pins($name) 0] slew_max]
  if {$slew > 60.0} {
    puts [format "clock: warning, %s pin slew %.1f ps, so its view is not from a clocked bank" \
      $name $slew]
  }
}
puts "clock: [llength $trunk_cells] trunk, tap and delay buffers"
