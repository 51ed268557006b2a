# Worst and total negative slack at the setup and hold corners, written to a stage report
# and printed as report lines. Sourced by the routing and ECO stages.
proc report_slack {stage title} {
  set out [open $::report_dir/${stage}_slack.rpt w]
  puts $out "Slack $title (ps)"
  puts $out [format "  %-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner [list $::setup_corner $::hold_corner] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "  %-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
    puts [format "report: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage \
      $corner {*}$figures]
  }
  close $out
}

