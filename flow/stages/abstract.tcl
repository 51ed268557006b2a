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
    read_spef -corner $corner $build_dir/6_route.spef
  }
}

file mkdir $abstract_dir
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $abstract_dir/${level}_$corner.lib

if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
