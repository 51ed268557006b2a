# Setup slack of every endpoint of one stage's database, with the parasitics that the stage used
# LEVEL=adf_bank STAGE_VIEW=clock STAGE_ODB=build/adf_bank/5_clock.odb [STAGE_SPEF=...] STAGE_OUT=FILE openroad -no_init -no_splash -exit scripts/stage_slack_view.tcl

if {[catch {
  foreach name {LEVEL STAGE_VIEW STAGE_ODB STAGE_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set view $::env(STAGE_VIEW)
  if {$view ni {place clock global_route extracted}} {
    error "unknown view $view"
  }
  set odb_file $::env(STAGE_ODB)
  if {![file readable $odb_file]} {
    error "cannot read $odb_file"
  }
  if {$view eq "extracted"} {
    if {![info exists ::env(STAGE_SPEF)]} {
      error "STAGE_SPEF is not set"
    }
    set spef_file $::env(STAGE_SPEF)
    if {![file readable $spef_file]} {
      error "cannot read $spef_file"
    }
  }
  source flow/lib/session.tcl

  # Clocks are ideal at placement and propagated from the clock tree on. The port delays
  # count from the register nearest the mean clock arrival (at_mean_arrival in the SDC), which
  # is chosen when the constraints are read; read before any parasitics, the choice falls on
  # another register, which on the top's clock stage of 1078db9 moved the worst endpoint
  # (u_lookup.select_q[1]_reg/D, from the port mr_table[0]) from +21.21 ps to +6.97 ps. So the
  # parasitics are loaded first, the constraints read on them as sign-off reads them, and the
  # parasitics loaded again, since a load that the constraints set is timed on parasitics
  # read after it.
  set corners [list $setup_corner $hold_corner]
  read_kit_liberty $corners
  read_db $odb_file
  set_project_rc
  proc load_parasitics {view odb_file spef_file corners} {
    switch $view {
      place - clock {
        estimate_parasitics -placement
      }
      global_route {
        # The router's guides are saved with the database, and the estimate is built from them.
        if {![grt::have_routes]} {
          error "$odb_file holds no global route"
        }
        estimate_parasitics -global_routing
      }
      extracted {
        foreach corner $corners {
          read_spef -corner $corner $spef_file
        }
      }
    }
  }
  set spef [expr {$view eq "extracted" ? $spef_file : ""}]
  load_parasitics $view $odb_file $spef $corners
  if {$view ne "place"} {
    set ::clock_tree_built 1
  }
  read_flow_sdc
  if {$view eq "place"} {
    # The placement stage's ideal clocks arrive at the level's predicted insertion.
    predict_clock_arrival
  }
  load_parasitics $view $odb_file $spef $corners

  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set endpoints [sta::endpoints]
  if {[llength $endpoints] == 0} {
    error "$odb_file has no timing endpoint"
  }
  set out [open $::env(STAGE_OUT) w]
  puts $out [format "view %s %s" $view $odb_file]
  puts $out [format "wns %.2f" $wns]
  puts $out [format "tns %.2f" $tns]
  set unconstrained 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      incr unconstrained
      continue
    }
    puts $out [format "%.2f %s" $slack [get_full_name $pin]]
  }
  close $out
  puts [format "stage_slack_view: %s, %d endpoints, %d unconstrained, WNS %.2f ps, TNS %.2f ps" \
    $view [llength $endpoints] $unconstrained $wns $tns]
} message]} {
  puts "stage_slack_view: FAIL, cannot run: $message"
  exit 2
}
exit 0
