# Hold repair by threshold-voltage swaps, for the ECO stage (flow/stages/eco.tcl)
#
# The kit's LVT, RVT and SLVT cells of one function and size have the same outline and the
# same pin shapes; their LEF macros differ only in the implant layer of their obstruction
# (LVTN against RVTN). A swap to the next slower flavour therefore leaves every wire as the
# router drew it, and needs no detailed route, where a hold buffer costs the top a router
# run over the whole die. The swap is tried on the cells of each hold path whose slack is
# under the guard, one cell at a time, and kept only where the endpoint gains and neither
# setup nor the electrical limits lose. Sourced by a level's flow/LEVEL/eco.tcl; it uses
# eco_setup_wns, eco_hold_wns and eco_limit_violations of flow/stages/eco.tcl.

# The next slower flavour of a master of the kit, or "" (SLVT to LVT, LVT to RVT)
proc eco_slower_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base suffix]} {
    set target ${base}[expr {$suffix eq "SL" ? "L" : "R"}]
  } else {
    return ""
  }
  # A don't-use pattern that the placed master matches too (SDF*: scan flops enter only
  # through the scan swap) bars new cells of that function, not another flavour of a placed
  # one; a pattern that bars the target alone (the RVT XOR and XNOR cells) stands.
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $target] && ![string match $pattern $master]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$target]] == 0} {
    return ""
  }
  return $target
}

# Swaps the master of an sta instance in the database, so that sta takes the cell of each
# corner from its own Liberty, as for a cell read from the database. (sta's replace_cell
# with a cell found by name across the corners' libraries timed some swaps with another
# corner's cell in a trial on the bank's global route.)
proc eco_swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name in the database's libraries"
  }
  if {![[sta::sta_to_db_inst $inst] swapMaster $master]} {
    error "eco: [get_full_name $inst] could not take the master $master_name"
  }
  # sta's incremental update after a swap back is not to be trusted on this build: on the
  # bank's routed database, swapping u_select.req_format_q[1]_reg to RVT and back left setup
  # at -865.15 ps where a full update gives -56.08 ps. Every delay is computed again.
  sta::delays_invalid
}

# Hold endpoints under guard_ps, worst first, each with the instances that drive its path's
# data pins (the launching register included), as {endpoint_pin slack {inst ...}}. The sta
# objects are kept, since names with bus brackets read as patterns.
proc eco_hold_paths {guard_ps limit} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $guard_ps \
                      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
    set insts {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      # A top-level output port ends a path as an output too; its cell is the top.
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set inst [get_cells -of_objects $pin]
        if {$inst ne "" && [lsearch -exact $insts $inst] < 0} {
          lappend insts $inst
        }
      }
    }
    lappend paths [list [get_property $path_end endpoint] [get_property $path_end slack] $insts]
  }
  return $paths
}

# Swaps cells on the hold paths under guard_ps until every endpoint is at guard_ps or more.
# A swap stays if its endpoint gains, setup stays at setup_floor_ps or at what it was, and no
# pin goes over a limit. Returns the list of swaps made, as {inst from to} with the sta
# instance; on failure every
# swap is undone and the procedure returns an error message prefixed with "fail:".
proc eco_hold_swaps {guard_ps setup_floor_ps log} {
  set swaps {}
  set setup_start [eco_setup_wns]
  set setup_floor [expr {min($setup_floor_ps, $setup_start)}]
  set violations_start [eco_limit_violations]
  set tried [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set paths [eco_hold_paths $guard_ps 1000]
    if {[llength $paths] == 0} {
      return $swaps
    }
    set gained 0
    foreach path $paths {
      lassign $path pin slack insts
      set endpoint [get_full_name $pin]
      foreach inst $insts {
        set slack [get_property $pin slack_min]
        if {$slack >= $guard_ps} {
          break
        }
        set inst_name [get_full_name $inst]
        if {[dict exists $tried $inst_name]} {
          continue
        }
        dict set tried $inst_name 1
        set from_cell [get_name [get_lib_cells -of_objects $inst]]
        set to_cell [eco_slower_master $from_cell]
        if {$to_cell eq ""} {
          continue
        }
        # The swapped cell's own inputs: a slower register has other setup and hold times
        set inputs {}
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
          lappend inputs $input [get_property $input slack_min]
        }
        eco_swap_master $inst $to_cell
        set after [get_property $pin slack_min]
        set setup [eco_setup_wns]
        set violations [eco_limit_violations]
        set inputs_kept 1
        foreach {input before} $inputs {
          if {[get_property $input slack_min] < min($before, $guard_ps)} {
            set inputs_kept 0
          }
        }
        if {$after > $slack && $setup >= $setup_floor && $violations <= $violations_start \
              && $inputs_kept} {
          lappend swaps [list $inst $from_cell $to_cell]
          puts $log [format "  %-60s %s -> %s   %s %.2f -> %.2f ps" $inst_name $from_cell \
            $to_cell $endpoint $slack $after]
          incr gained
        } else {
          puts $log [format "  %-60s %s -> %s   %s %.2f -> %.2f ps, setup %.2f, limits %d: undone" \
            $inst_name $from_cell $to_cell $endpoint $slack $after $setup $violations]
          eco_swap_master $inst $from_cell
        }
      }
    }
    if {$gained == 0} {
      break
    }
  }
  set left [eco_hold_paths $guard_ps 1000]
  if {[llength $left] == 0} {
    return $swaps
  }
  foreach swap [lreverse $swaps] {
    lassign $swap inst from_cell to_cell
    eco_swap_master $inst $from_cell
  }
  lassign [lindex $left 0] pin slack
  return "fail: [llength $left] endpoints stay under $guard_ps ps after [llength $swaps] swaps, worst [get_full_name $pin] [format %.2f $slack] ps; every swap undone"
}
