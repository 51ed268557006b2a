# Flat timing of the top with every bank's netlist and parasitics, one mode and corner
# FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=FILE [FLAT_TOP_NETLIST=...] [FLAT_BANK_NETLIST=...] [FLAT_TOP_SPEF=...] [FLAT_BANK_SPEF=...] sta -no_init -no_splash -exit scripts/flat_timing_session.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc lap {step} {
  puts [format "flat_timing_session: %s at %d s" $step [expr {[clock seconds] - $::start}]]
}

if {[catch {
  set start [clock seconds]
  set mode [env_or FLAT_MODE ""]
  set corner [env_or FLAT_CORNER ""]
  if {$mode ni {func shift}} {
    error "FLAT_MODE must be func or shift"
  }
  if {$corner ni {SS TT FF}} {
    error "FLAT_CORNER must be SS, TT or FF"
  }
  set out_file [env_or FLAT_OUT ""]
  if {$out_file eq ""} {
    error "FLAT_OUT is not set"
  }
  set top_netlist [env_or FLAT_TOP_NETLIST build/yreka_adf/6_final.v]
  set bank_netlist [env_or FLAT_BANK_NETLIST build/adf_bank/6_final.v]
  set top_spef [env_or FLAT_TOP_SPEF build/yreka_adf/6_final.spef]
  set bank_spef [env_or FLAT_BANK_SPEF build/adf_bank/6_final.spef]
  set sdc_file constraints/yreka_adf.$mode.sdc
  foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Views of the corner
  source flow/lib/kit.tcl
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
  read_liberty $sram_lib

  # Both levels' netlists, linked at the top
  # Taps and fill have no Liberty view and become empty black boxes.
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design yreka_adf
  set banks [get_cells -filter "ref_name == adf_bank" *]
  if {[llength $banks] == 0} {
    error "$top_netlist instantiates no adf_bank"
  }
  foreach bank $banks {
    if {![get_property $bank is_hierarchical]} {
      error "[get_full_name $bank] is not linked to the netlist of adf_bank"
    }
  }
  lap "linked [llength $banks] banks"

  # Parasitics of the top, then of each bank copy under its instance
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }

  # Every driver with a load must have parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      if {$partly ne ""} {
        set partial $count
      }
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {[llength $driver] == 0} {
        set driver [get_ports -quiet $name]
      }
      if {[llength $driver] == 0} {
        error "cannot find the unannotated driver $name"
      }
      if {[llength [get_timing_edges -from $driver]] > 0} {
        lappend unannotated $name
      }
    }
  }
  if {[llength $unannotated] > 0} {
    error "[llength $unannotated] drivers with loads have no parasitics, for example [lindex $unannotated 0]"
  }
  lap "read parasitics, $partial drivers partly annotated"

  # Constraints against the built tree
  # With ::clock_tree_built set, the top's SDC counts its port delays from the mean register
  # arrival. Its output loads come after the SPEF, so the top's SPEF is read again to time
  # them, and each bank's after it: sta joins a net that crosses a bank's edge from both
  # files, and a second read of the top's alone leaves such a net with neither's wire. On the
  # routed top of ca569d2 at FF the bank output buffer g_bank[7].u_bank/output616 then read
  # 5.0 ps of slew where the joined net gives 30.8 ps, and the scan-input buffer behind
  # scan_in[2] of bank 3 read 22.7 ps for 1,348.9 ps.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }

  # The SRAMs have a typical view only. The bank's SDC derates their arcs by 10% and their
  # setup and hold checks up by 10%, and the top's SDC cannot name them, so the same derates
  # are set here, arcs and checks alike. Up to the flat run of runs/clean-rebuild.rst the
  # checks' derate was missing here, so SRAM checks read 10% kinder than in the bank's run.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_master]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$sram_master]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$sram_master]
  lap "read $sdc_file"

  # Whole design
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  lap "timed"

  # Paths across the bank boundary
  # Bank inputs are registered at the pins and outputs come from registers, so a path through
  # a bank pin ends inside that bank when it goes in and in the top when it comes out.
  set boundary {}
  foreach bank $banks {
    foreach pin [get_pins -of_objects $bank] {
      if {[get_property $pin direction] in {input output}} {
        lappend boundary $pin
      }
    }
  }
  set ends [find_timing_paths -path_delay min_max -through $boundary -group_path_count 1000000 \
    -endpoint_path_count 1]
  set bank_prefixes [lmap bank $banks {string cat [get_full_name $bank] /}]
  set worst [dict create]
  foreach end $ends {
    set side [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set endpoint [get_full_name [get_property $end endpoint]]
    set direction out_of
    foreach prefix $bank_prefixes {
      if {[string first $prefix $endpoint] == 0} {
        set direction into
        break
      }
    }
    set key ${side}_$direction
    if {![dict exists $worst $key] || [get_property $end slack] < [get_property [dict get $worst $key] slack]} {
      dict set worst $key $end
    }
  }
  set kinds {setup_into setup_out_of hold_into hold_out_of}
  foreach key $kinds {
    if {![dict exists $worst $key]} {
      error "no path for $key the banks"
    }
  }
  lap "found [llength $ends] paths across the bank boundary"

  # Slew against each pin's own limit, flat
  # Sign-off's electrical check at the top reads the banks through their views, and each bank's
  # own run drives its inputs with a BUFx2 at the pin, so a slow wire from the top into a bank
  # shows only here, at the pins behind the bank's input.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_violators {}
  set slew_worst_pin ""
  set slew_worst_ps 0.0
  foreach line [split $slew_report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin +Limit +Slew +Slack|-+)$} $line]} {
      continue
    }
    if {![regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "unparsed line in the max slew report: $line"
    }
    lappend slew_violators $pin
    if {$slew > $slew_worst_ps} {
      set slew_worst_ps $slew
      set slew_worst_pin $pin
    }
  }
  set slew_count [sta::max_slew_violation_count]
  if {$slew_count != [llength $slew_violators]} {
    error "the max slew report lists [llength $slew_violators] pins, sta counts $slew_count"
  }
  lap "[llength $slew_violators] pins over their slew limit"

  # Excerpt
  set out [open $out_file w]
  puts $out "Flat timing of yreka_adf, mode $mode, corner $corner"
  puts $out "  top      $top_netlist, $top_spef"
  puts $out "  banks    $bank_netlist, $bank_spef, [llength $banks] copies"
  puts $out [format "  setup    WNS %9.2f ps  TNS %11.2f ps" $setup_wns $setup_tns]
  puts $out [format "  hold     WNS %9.2f ps  TNS %11.2f ps" $hold_wns $hold_tns]
  puts $out [format "  slew     %d pins over their limit%s" [llength $slew_violators] \
    [expr {$slew_worst_pin eq "" ? "" : [format ", worst %.1f ps at %s" $slew_worst_ps $slew_worst_pin]}]]
  puts $out "Worst paths across the bank boundary"
  foreach key $kinds {
    set end [dict get $worst $key]
    puts $out [format "  %-14s %9.2f ps  %s" [string map {_ " "} $key] [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
  if {[llength $slew_violators] > 0} {
    puts $out "\nPins over their slew limit"
    puts $out $slew_report
  }
  close $out
  set options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
  sta::parse_report_path_options flat_timing options full_clock_expanded 1
  foreach key $kinds {
    set end [dict get $worst $key]
    set out [open $out_file a]
    puts $out "\nWorst [string map {_ " "} $key] the banks"
    close $out
    sta::redirect_file_append_begin $out_file
    sta::report_path_ends [list $end]
    sta::redirect_file_end
  }

  puts [format "FIGURE setup_wns_ps %.2f" $setup_wns]
  puts [format "FIGURE setup_tns_ps %.2f" $setup_tns]
  puts [format "FIGURE hold_wns_ps %.2f" $hold_wns]
  puts [format "FIGURE hold_tns_ps %.2f" $hold_tns]
  foreach key $kinds {
    set end [dict get $worst $key]
    puts [format "FIGURE %s_banks_ps %.2f" $key [get_property $end slack]]
  }
  puts [format "FIGURE slew_violations %d" [llength $slew_violators]]
  puts [format "FIGURE slew_worst_ps %.2f" $slew_worst_ps]
  lap "done"
} message]} {
  puts "flat_timing_session: FAIL, cannot run: $message"
  exit 2
}
exit 0
