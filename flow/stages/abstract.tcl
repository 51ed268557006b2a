# Abstract of the bank for the level above: LEF, and Liberty for one corner
source flow/lib/session.tcl

# One corner a session, because with several loaded every view gets the slow corner's
# clock-to-output. The SDC is read with TIMING_VIEWS=1, which drops set_driving_cell, or
# the writer would fold the port driver into every arc.
set corner $::env(CORNER)
if {![info exists ::env(TIMING_VIEWS)] || $::env(TIMING_VIEWS) != 1} {
  error "abstract: run with TIMING_VIEWS=1"
}

# Source: the routed bank with its extracted parasitics, or for early work the placed one or
# the one with its tree
# The clock stage's views carry the built tree with placement parasitics, close enough for
# the top's tree and routing while the bank routes.
set source $::env(ABSTRACT_SOURCE)
set ::clock_tree_built [expr {$source ne "4_place"}]
open_stage $source [list $corner]
switch $source {
  4_place {
    set abstract_dir $build_dir/abstract_place
    estimate_parasitics -placement
  }
  5_clock {
    set abstract_dir $build_dir/abstract_clock
    estimate_parasitics -placement
  }
  default {
    set abstract_dir $build_dir/abstract
    read_spef -corner $corner $build_dir/6_final.spef
  }
}

file mkdir $abstract_dir
set lib_file $abstract_dir/${level}_$corner.lib

# Input checks as tables over the input's transition
# The writer gives each input's setup and hold check as one number, at the transition that the
# session has at the pin: 0 ps, since the views are written without a driving cell. A slower
# input slows the cells behind the pin, so the level above read those checks too kindly: on
# the top of the second rebuild (runs/second-rebuild.rst) the bank's cfg_addr[6] setup check
# is 4.38 ps at 0 ps and 29.66 ps at 80 ps (SS), and the top drove 691 of its 1,168 bank
# inputs over 100 ps at SS after routing. On that top's final database flat timing read the
# worst path into bank 3 (cfg_addr[6]) at -17.74 ps and the scalar view at +19.06 ps; a view
# with the tables below reads -2.60 ps (runs/second-rebuild.rst). The view is written at each transition
# of view_input_slews, up to the pin limit below, and the checks of the parts are merged into
# tables over the constrained pin's transition (flow/stages/view_slew_tables.py). The clock
# input keeps its own transition, and the outputs' tables do not depend on the inputs'.
set view_input_slews {0 40 80 160 320}
set view_inputs [all_inputs -no_clocks]
set view_parts {}
foreach slew $view_input_slews {
  set_input_transition $slew $view_inputs
  set part $abstract_dir/${level}_${corner}_input_slew_$slew.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $part
  lappend view_parts $slew=$part
}

# On-chip variation inside the input checks
# The writer leaves out the SDC's timing derates: a view written with them and one written
# after unset_timing_derate are the same file (bank of 1078db9, SS, 40 ps). The level above
# derates the view's arcs as cells, which serves the clock-to-output arcs, whose internal
# clock and data paths are late or early together; but an input check is the internal data
# path less the internal clock path, and derating that difference is not derating its parts.
# Flat, the check grows by the late derate of the data path plus the early derate of the
# clock path (and the SRAMs' check derate): 13.56 ps for cfg_addr[6]'s setup at SS on that
# bank, most of the 15 ps by which flat timing read the worst path into bank 3 below the top's
# timing through the views (runs/second-rebuild.rst). So each input's setup and hold checks
# are measured here, at each transition of the tables, as the worst path from the input with
# the SDC's derates and again without them, each time from the input's arrival to the
# endpoint's required time, with clock reconvergence pessimism removal off (its credit here
# would come from the bank's own reference register, which launches nothing at the level
# above), and the difference is added to the view's check (flow/stages/view_slew_tables.py).
# Setup: the check is the period less the uncertainty less the input's arrival less the
# slack; hold: the input's arrival less the slack less the uncertainty. Period and
# uncertainty cancel in the difference.
proc input_check_terms {inputs} {
  set terms [dict create]
  foreach port $inputs {
    foreach {side check} {max setup min hold} {
      # The worst path that ends inside the level: one to an output port is no input check.
      set path_end ""
      foreach candidate [find_timing_paths -from $port -path_delay $side -group_path_count 20 \
                           -endpoint_path_count 1 -sort_by_slack] {
        if {![[get_property $candidate endpoint] is_top_level_port]} {
          set path_end $candidate
          break
        }
      }
      if {$path_end eq ""} {
        continue
      }
      set slack [get_property $path_end slack]
      if {$slack eq "" || abs($slack) > 1e9} {
        continue
      }
      set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
      dict set terms [get_full_name $port] $check [list $arrival $slack]
    }
  }
  return $terms
}
sta::set_crpr_enabled 0
set derated [dict create]
foreach slew $view_input_slews {
  set_input_transition $slew $view_inputs
  dict set derated $slew [input_check_terms $view_inputs]
}
unset_timing_derate
set nominal [dict create]
foreach slew $view_input_slews {
  set_input_transition $slew $view_inputs
  dict set nominal $slew [input_check_terms $view_inputs]
}
set derate_file $abstract_dir/${level}_${corner}_input_check_derates.txt
set out [open $derate_file w]
set folded 0
foreach slew $view_input_slews {
  dict for {pin checks} [dict get $derated $slew] {
    dict for {check terms} $checks {
      if {![dict exists $nominal $slew $pin $check]} {
        error "abstract: $pin has a $check path with the derates and none without them"
      }
      lassign $terms arrival slack
      lassign [dict get $nominal $slew $pin $check] nominal_arrival nominal_slack
      if {$check eq "setup"} {
        set added [expr {($nominal_arrival + $nominal_slack) - ($arrival + $slack)}]
      } else {
        set added [expr {($arrival - $slack) - ($nominal_arrival - $nominal_slack)}]
      }
      # get_property gives times in the SDC's unit, ps
      puts $out [format "%s %s %g %.4f" $pin $check $slew $added]
      incr folded
    }
  }
}
close $out
puts "abstract: $folded input checks measured with and without the derates"
puts [exec python3 flow/stages/view_slew_tables.py --derates $derate_file $lib_file {*}$view_parts]
foreach part $view_parts {
  file delete [lindex [split $part =] 1]
}
file delete $derate_file

# Slew limit on every pin of the view
# The writer gives the pins no max_transition, so the level above neither repaired nor checked
# the slew into the block. On the top routed with such views (commit ca569d2), a flat sta
# session of both levels' netlists and parasitics in shift mode at SS found 405 pins inside
# the banks over 320 ps, all of them port, scan-input and hold buffers right behind a bank's
# input (1,454 ps the worst, behind scan_in[2] of bank 3, through 5.2 kohm of top wire), while
# the top's repair, its sign-off electrical check and the bank's own run (which drives each
# input with a BUFx2 at the pin) saw none. Each pin gets the limit of the kit's buffer library
# of the corner, which those buffers carry; at an output, the view's transition tables then
# bound the load that the level above may hang on it.
proc liberty_attribute {file name} {
  set in [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $in
  }
  set value ""
  while {[gets $in line] >= 0} {
    if {[regexp "^\\s*$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $line -> value]} {
      break
    }
  }
  close $in
  if {$value eq ""} {
    error "abstract: no $name in $file"
  }
  return [string trim $value]
}
set buffer_lib [lindex [lsearch -all -inline -glob [kit_liberty $corner] *_INVBUF_*] 0]
if {$buffer_lib eq ""} {
  error "abstract: no buffer library among the kit's Liberty files for $corner"
}
foreach file [list $buffer_lib $lib_file] {
  if {[liberty_attribute $file time_unit] ne "1ps"} {
    error "abstract: $file is not in ps"
  }
}
set pin_max_transition [liberty_attribute $buffer_lib default_max_transition]
if {$pin_max_transition > [lindex $view_input_slews end]} {
  error "abstract: the pin limit of $pin_max_transition ps lies beyond the checks' tables"
}
set in [open $lib_file]
set lines [split [read $in] \n]
close $in
set out [open $lib_file w]
set previous ""
set limited 0
foreach line $lines {
  puts $out $line
  if {[regexp {^(\s*)direction\s*:\s*(input|output)\s*;} $line -> indent] && \
      [regexp {^\s*pin\(} $previous]} {
    puts $out "${indent}max_transition : $pin_max_transition;"
    incr limited
  }
  if {[string trim $line] ne ""} {
    set previous $line
  }
}
close $out
if {$limited == 0} {
  error "abstract: no pin found in $lib_file"
}
puts "abstract: $limited pins of $lib_file limited to $pin_max_transition ps of slew"

# Obstructions over the whole die
# The writer covers each occupied layer over the extent of its shapes, which grows from the
# rows (1.08 to 119.88 um) at placement to the routed wires (0.037 to 120.755 um). The top
# keeps the master it was floorplanned with, so sign-off's macros check found the placed
# views' obstructions in the routed top (whole run at 587fa3b). Every view covers the die.
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_rect [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}]]
  set in [open $abstract_dir/$level.lef]
  set lines [split [read $in] \n]
  close $in
  set inside 0
  set covered 0
  set out [open $abstract_dir/$level.lef w]
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
      set inside 0
    } elseif {$inside && [string match "RECT*" [string trim $line]]} {
      set line "     $die_rect"
      incr covered
    }
    puts $out $line
  }
  close $out
  if {$covered == 0} {
    error "abstract: no obstruction found in $abstract_dir/$level.lef"
  }
  puts "abstract: $covered obstructions set to the die"
}
