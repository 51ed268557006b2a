# Floorplan stage: netlist to outline, macros, pins, taps and scan flops
source flow/lib/session.tcl

# Netlist
read_kit_lefs
read_kit_liberty [list $setup_corner]
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $sdc_file
set_dont_use_cells

# Outline, macros and pins of the level
source flow/$level/floorplan.tcl

# Macros are fixed from here on.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps and end caps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Constants
# Every constant pin gets a tie cell of its own, placed next to it.
repair_tie_fanout [get_lib_pins */$tie_low_master/$tie_low_port]
repair_tie_fanout [get_lib_pins */$tie_high_master/$tie_high_port]

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name, with SE
# on scan_en. SI is tied low through one tie cell until the chains are stitched, and that
# net is left alone by repair, since it carries no timing.
set scan_enable [[$block findBTerm scan_en] getNet]
set si_tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_master] scan_si_tie]
set si_net [odb::dbNet_create $block scan_si_low]
[$si_tie findITerm $tie_low_port] connect $si_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $si_net
  incr swapped
}
$si_net setDoNotTouch 1
puts "scan: $swapped flops swapped to SDFH"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is still a plain flop"
  }
}

# Reports
report_cell_counts floorplan
report_utilization floorplan
save_stage 2_floorplan
