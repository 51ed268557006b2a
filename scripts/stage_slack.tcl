#!/usr/bin/env tclsh
# Stage-to-stage slack rule of one level
# LEVEL=adf_bank [STAGE_DIR=build/adf_bank] [STAGE_VIEWS="place clock"] [STAGE_SETTINGS=FILE] tclsh scripts/stage_slack.tcl

# Database, stage report and stage margin of each view. The global-route stage repairs on
# its own parasitics; the route stage routes that database in detail and extracts it.
set view_database {
  place 4_place.odb
  clock 5_clock.odb
  global_route 6_global.odb
  extracted 6_route.odb
}
set view_report {
  place place_setup.rpt
  clock clock_slack.rpt
  global_route global_route_slack.rpt
  extracted route_slack.rpt
}
set view_stage {
  place place
  clock clock
  global_route route
}

# The top reads the bank's views as its stages do: the placed bank's up to placement and the
# routed bank's from the clock tree on.
set view_bank_views {
  place abstract_place
  clock abstract
  global_route abstract
  extracted abstract
}

# An endpoint that meets its stage margin may fail that margin by at most this much at the
# next stage, which leaves it 5 ps above the next margin.
set rule_ps 15.0

# A view must reproduce the WNS of the stage's own report within this much, which catches a
# report or database left from another run. It can't be tighter, because the port delays
# count from the register nearest the mean clock arrival, and the stage chose that register
# when it read the constraints before repair. Reading them again on the saved database
# can choose another one, which moved a bank output path by 8.5 ps after the clock tree.
set report_tolerance_ps 10.0

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# WNS at the setup corner from a stage's report
proc report_wns {file view} {
  if {![file readable $file]} {
    error "cannot read the stage report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {$view eq "place"} {
    if {[regexp -line {^worst slack max (\S+)$} $text -> wns]} {
      return $wns
    }
  } elseif {[regexp -line "^\\s+$::setup_corner\\s+(\\S+)\\s+\\S+\\s+\\S+\\s+\\S+\\s*$" $text -> wns]} {
    return $wns
  }
  error "no setup WNS at $::setup_corner in $file"
}

# Header and endpoint slacks written by stage_slack_view.tcl
proc read_view {file} {
  set header [dict create]
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(view|wns|tns) (.*)$} $line -> key value]} {
      dict set header $key $value
    } elseif {[regexp {^(-?[0-9.]+) (\S+)$} $line -> slack pin]} {
      dict set slacks $pin $slack
    } else {
      close $channel
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  if {[dict size $header] != 3 || [dict size $slacks] == 0} {
    error "$file is incomplete"
  }
  return [list $header $slacks]
}

if {[catch {
  set level [env_or LEVEL ""]
  if {$level ni {adf_bank yreka_adf}} {
    error "LEVEL must be adf_bank or yreka_adf"
  }
  set stage_dir [env_or STAGE_DIR build/$level]
  set reports_dir [env_or STAGE_REPORTS $stage_dir/reports]
  set spef_file [env_or STAGE_SPEF $stage_dir/6_route.spef]
  set work_dir [env_or STAGE_WORK build/$level/stage_slack]
  set report [env_or STAGE_REPORT $work_dir/stage_slack.rpt]
  set timeout [env_or STAGE_TIMEOUT 3600]
  set views [env_or STAGE_VIEWS {place clock global_route extracted}]
  set reports [dict create]
  dict for {view name} $view_report {
    dict set reports $view $reports_dir/$name
  }
  if {[info exists ::env(STAGE_SETTINGS)]} {
    source $::env(STAGE_SETTINGS)
  }
  foreach view $views {
    if {![dict exists $view_database $view]} {
      error "unknown view $view"
    }
  }
  if {[llength $views] < 2} {
    error "at least two views are needed"
  }

  source flow/lib/kit.tcl
  source flow/lib/margins.tcl
  file mkdir $work_dir

  # One OpenROAD session per view
  set wns [dict create]
  set slacks [dict create]
  set seconds [dict create]
  foreach view $views {
    set output $work_dir/$view.slack
    file delete $output
    set ::env(STAGE_VIEW) $view
    set ::env(STAGE_ODB) $stage_dir/[dict get $view_database $view]
    set ::env(STAGE_OUT) $output
    set ::env(STAGE_SPEF) $spef_file
    if {$level eq "yreka_adf"} {
      set ::env(BANK_VIEWS) [dict get $view_bank_views $view]
    }
    set start [clock seconds]
    set log $work_dir/$view.log
    if {[catch {exec timeout $timeout openroad -no_init -no_splash -exit \
          -threads [env_or THREADS 2] scripts/stage_slack_view.tcl >& $log} message]} {
      set code [lindex $::errorCode 0]
      if {$code eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        error "the $view session ran past $timeout s, see $log"
      }
      error "the $view session failed, see $log"
    }
    dict set seconds $view [expr {[clock seconds] - $start}]
    lassign [read_view $output] header view_slacks
    dict set slacks $view $view_slacks

    set reported [report_wns [dict get $reports $view] $view]
    set measured [dict get $header wns]
    if {abs($reported - $measured) > $report_tolerance_ps} {
      error [format "the %s view gives a WNS of %.2f ps, the stage reported %s ps" $view \
        $measured $reported]
    }
    dict set wns $view [list $measured $reported]
  }

  # Each pair of consecutive views
  set violations_total 0
  set lines {}
  set figures {}
  foreach earlier [lrange $views 0 end-1] later [lrange $views 1 end] {
    if {![dict exists $view_stage $earlier]} {
      error "$earlier is the last view and has no stage margin"
    }
    set margin $setup_margin([dict get $view_stage $earlier])
    set floor [expr {$margin - $rule_ps}]
    set before [dict get $slacks $earlier]
    set after [dict get $slacks $later]
    set met 0
    set missing {}
    set violations {}
    set losses 0
    set largest_loss ""
    set lowest ""
    dict for {pin slack} $before {
      if {$slack < $margin} {
        continue
      }
      incr met
      if {![dict exists $after $pin]} {
        lappend missing $pin
        continue
      }
      set next [dict get $after $pin]
      set loss [expr {$slack - $next}]
      if {$loss > $rule_ps} {
        incr losses
      }
      if {$largest_loss eq "" || $loss > $largest_loss} {
        set largest_loss $loss
      }
      if {$lowest eq "" || $next < $lowest} {
        set lowest $next
      }
      if {$next < $floor} {
        lappend violations [list $next $slack $pin]
      }
    }
    if {$met == 0 || $lowest eq ""} {
      error "no endpoint met the $earlier margin of $margin ps and reached $later"
    }
    set pair ${earlier}_$later
    incr violations_total [llength $violations]
    lappend lines [format "%-25s %6.0f %7d %7d %10.2f %9.2f %6d %6d" "$earlier to $later" $margin \
      $met [llength $missing] $lowest $largest_loss $losses [llength $violations]]
    foreach violation [lrange [lsort -real -index 0 $violations] 0 9] {
      lappend lines [format "    %8.2f ps after %8.2f ps  %s" {*}$violation]
    }
    foreach pin [lrange [lsort $missing] 0 4] {
      lappend lines "    not found in $later: $pin"
    }
    lappend figures [list stage_slack_${pair}_violations [llength $violations]]
    lappend figures [list stage_slack_${pair}_lowest_ps [format %.2f $lowest]]
    lappend figures [list stage_slack_${pair}_largest_loss_ps [format %.2f $largest_loss]]
  }

  # Report
  set out [open $report w]
  puts $out "Stage-to-stage setup slack of $level at $setup_corner (ps)"
  puts $out [format "%-14s %9s %9s %8s  %s" view WNS reported seconds database]
  foreach view $views {
    puts $out [format "%-14s %9.2f %9s %8d  %s" $view {*}[dict get $wns $view] \
      [dict get $seconds $view] $stage_dir/[dict get $view_database $view]]
  }
  puts $out ""
  puts $out "Endpoints that met the earlier stage's margin must keep the margin less $rule_ps ps."
  puts $out [format "%-25s %6s %7s %7s %10s %9s %6s %6s" pair margin met missing "lowest" \
    "max loss" ">$rule_ps" fail]
  foreach line $lines {
    puts $out $line
  }
  close $out

  foreach figure $figures {
    puts "FIGURE [lindex $figure 0] [lindex $figure 1]"
  }
  puts "stage_slack: report in $report"
} message]} {
  puts "stage_slack: FAIL, cannot run: $message"
  exit 2
}

if {$violations_total > 0} {
  puts "stage_slack: FAIL, $violations_total endpoints fail their earlier margin by more than $rule_ps ps"
  exit 1
}
puts "stage_slack: PASS"
exit 0
