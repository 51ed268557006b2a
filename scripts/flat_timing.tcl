#!/usr/bin/env tclsh
# Flat timing across the hierarchy, one OpenSTA session per mode and corner
# [FLAT_SETTINGS=FILE] [FLAT_WORK=build/yreka_adf/flat_timing] tclsh scripts/flat_timing.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Inputs, which a settings file may replace
set top_netlist [env_or FLAT_TOP_NETLIST build/yreka_adf/6_final.v]
set bank_netlist [env_or FLAT_BANK_NETLIST build/adf_bank/6_final.v]
set top_spef [env_or FLAT_TOP_SPEF build/yreka_adf/6_final.spef]
set bank_spef [env_or FLAT_BANK_SPEF build/adf_bank/6_final.spef]
set work_dir [env_or FLAT_WORK build/yreka_adf/flat_timing]
set timeout [env_or FLAT_TIMEOUT 3600]
set modes {func shift}
set corners {SS TT FF}

# Setup, hold and slew are judged at the slow and fast corners. TT is the power corner and is
# only reported.
set judged_corners {SS FF}

if {[catch {
  if {[info exists ::env(FLAT_SETTINGS)]} {
    source $::env(FLAT_SETTINGS)
  }
  foreach file [list $bank_spef $top_spef $bank_netlist $top_netlist] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  file mkdir $work_dir
  set ::env(FLAT_TOP_NETLIST) $top_netlist
  set ::env(FLAT_BANK_NETLIST) $bank_netlist
  set ::env(FLAT_TOP_SPEF) $top_spef
  set ::env(FLAT_BANK_SPEF) $bank_spef

  set figures [dict create]
  set seconds [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_OUT) $work_dir/$name.rpt
      file delete $work_dir/$name.rpt
      set log $work_dir/$name.log
      set start [clock seconds]
      if {[catch {exec timeout $timeout sta -no_init -no_splash -exit -threads [env_or THREADS 2] \
            scripts/flat_timing_session.tcl >& $log} message]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
          error "the $name session ran past $timeout s, see $log"
        }
        set reason ""
        catch {set reason [exec grep -m 1 "cannot run" $log]}
        error "the $name session failed, see $log[expr {$reason ne "" ? ": $reason" : ""}]"
      }
      dict set seconds $name [expr {[clock seconds] - $start}]

      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> figure value]} {
          dict set figures $name $figure $value
        }
      }
      close $channel
      foreach figure {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps setup_into_banks_ps
          setup_out_of_banks_ps hold_into_banks_ps hold_out_of_banks_ps slew_violations slew_worst_ps} {
        if {![dict exists $figures $name $figure]} {
          error "the $name session gave no $figure, see $log"
        }
      }
    }
  }

  # Summary
  set missed {}
  set worst [dict create]
  set report $work_dir/flat_timing.rpt
  set out [open $report w]
  puts $out "Flat timing of yreka_adf with every bank's netlist and parasitics (ps)"
  puts $out "  top    $top_netlist, $top_spef"
  puts $out "  banks  $bank_netlist, $bank_spef"
  puts $out ""
  puts $out [format "%-11s %9s %12s %9s %12s %9s %9s %9s %9s %6s %9s %7s" session "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" "setup in" "setup out" "hold in" "hold out" "slew" "worst" seconds]
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_$corner
      set values [dict get $figures $name]
      puts $out [format "%-11s %9.2f %12.2f %9.2f %12.2f %9.2f %9.2f %9.2f %9.2f %6d %9.2f %7d" $name \
        [dict get $values setup_wns_ps] [dict get $values setup_tns_ps] [dict get $values hold_wns_ps] \
        [dict get $values hold_tns_ps] [dict get $values setup_into_banks_ps] \
        [dict get $values setup_out_of_banks_ps] [dict get $values hold_into_banks_ps] \
        [dict get $values hold_out_of_banks_ps] [dict get $values slew_violations] \
        [dict get $values slew_worst_ps] [dict get $seconds $name]]
      if {$corner ni $judged_corners} {
        continue
      }
      set slew_count [dict get $values slew_violations]
      if {$slew_count > 0} {
        lappend missed [format "slew over the limit at %d pins in %s (worst %.2f ps)" $slew_count \
          $name [dict get $values slew_worst_ps]]
      }
      if {![dict exists $worst slew_violations] || $slew_count > [dict get $worst slew_violations]} {
        dict set worst slew_violations $slew_count
      }
      foreach side {setup hold} {
        set wns [dict get $values ${side}_wns_ps]
        if {$wns < 0} {
          lappend missed [format "%s %.2f ps in %s" $side $wns $name]
        }
        set crossing [expr {min([dict get $values ${side}_into_banks_ps], [dict get $values ${side}_out_of_banks_ps])}]
        foreach {figure value} [list ${side}_wns_ps $wns ${side}_tns_ps [dict get $values ${side}_tns_ps] \
            ${side}_across_banks_ps $crossing] {
          if {![dict exists $worst $figure] || $value < [dict get $worst $figure]} {
            dict set worst $figure $value
          }
        }
      }
    }
  }
  puts $out ""
  puts $out "Setup, hold and slew (pins over their own limit) are judged at [join $judged_corners { and }] in both"
  puts $out "modes. The worst path of each kind across the bank boundary and the pins over their"
  puts $out "slew limit are in the session's own report beside this one."
  close $out
  dict for {figure value} $worst {
    puts [format "FIGURE flat_%s [expr {$figure eq "slew_violations" ? "%d" : "%.2f"}]" $figure $value]
  }
  puts "flat_timing: report in $report"
} message]} {
  puts "flat_timing: FAIL, cannot run: $message"
  exit 2
}

if {[llength $missed] > 0} {
  puts "flat_timing: FAIL, [join $missed {, }]"
  exit 1
}
puts "flat_timing: PASS"
exit 0
