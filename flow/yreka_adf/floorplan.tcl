# Top floorplan: two rows of banks either side of the spine, pins on the west and east edges

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Banks by number
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adf_bank"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "floorplan: cannot read the bank number of [$inst getName]"
    }
    dict set banks $index [$inst getName]
  }
}
set bank_count [dict size $banks]
if {$bank_count < 6 || $bank_count > 8} {
  error "floorplan: found $bank_count banks"
}
# With an odd count the north row has one bank more than the south row.
set per_row [expr {($bank_count + 1) / 2}]
set bank_master [[ord::get_db] findMaster adf_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Outline
# Bank origins sit on a 0.432 um grid in x from the die origin, which is 8 sites and a whole
# number of M3 and M5 tracks, so every bank pin lands on a track of the top. The core margin
# is 20 sites, so the grid is on the sites too. Channels between banks and to the die edge
# come out between 5.1 and 5.2 um.
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set bank_grid 0.432
set channel 5.0
set spine_height 100.0

set bank_x0 [expr {ceil($channel / $bank_grid) * $bank_grid}]
set bank_step [expr {ceil(($bank_width + $channel) / $bank_grid) * $bank_grid}]
set die_width [expr {2 * $bank_x0 + ($per_row - 1) * $bank_step + $bank_width}]

set south_y [expr {$core_margin + ceil(($channel - $core_margin) / $row_height) * $row_height}]
set north_rows [expr {ceil(($south_y + $bank_height + $spine_height - $core_margin) / $row_height)}]
set north_y [expr {$core_margin + $north_rows * $row_height}]
set die_height [expr {$north_y + $bank_height + $south_y}]
set spine_bottom [expr {$south_y + $bank_height}]
set spine_top $north_y

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl
puts [format "floorplan: die %.3f x %.3f um, spine %.2f to %.2f um" $die_width $die_height \
  $spine_bottom $spine_top]

# Banks
# Banks 0 to per_row - 1 (0 to 3 of 8) run west to east in the north row, upright, and the
# rest in the south row, mirrored about x, so that every bank's pin edge faces the spine.
dict for {index name} $banks {
  set column [expr {$index < $per_row ? $index : $index - $per_row}]
  set x [expr {$bank_x0 + $column * $bank_step}]
  if {$index < $per_row} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
}

# Pin order along each edge, south to north
# The header vector's halves sit on either side of the other pins, so that hv_in[i] and
# hv_out[i] face each other across the die. The clocks and resets are in the middle of the
# west edge, at the spine's west end.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set header_bits [llength [get_ports hv_in*]]
set half [expr {$header_bits / 2}]

set west_order [bus_bits hv_in 0 [expr {$half - 1}]]
lappend west_order scan_en {*}[port_names scan_in*]
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
  lappend west_order {*}[port_names $pattern]
}
lappend west_order cfg_clk cfg_rst_n core_clk core_rst_n
lappend west_order mr_valid {*}[port_names mr_hit*] {*}[port_names mr_table*] \
  {*}[port_names mr_ptr*]
lappend west_order {*}[bus_bits hv_in $half [expr {$header_bits - 1}]]

# Each operand slot's eight data bits are followed by its byte valid.
set east_order [bus_bits hv_out 0 [expr {$half - 1}]]
set slots [llength [get_ports op_byte_valid*]]
for {set slot 0} {$slot < $slots} {incr slot} {
  lappend east_order {*}[bus_bits op_data [expr {8 * $slot}] [expr {8 * $slot + 7}]] \
    "op_byte_valid\[$slot\]"
}
lappend east_order op_valid op_error {*}[port_names scan_out*]
lappend east_order {*}[bus_bits hv_out $half [expr {$header_bits - 1}]]

set listed [concat $west_order $east_order]
set port_count [llength [get_ports *]]
if {[llength $listed] != $port_count || [llength [lsort -unique $listed]] != $port_count} {
  error "floorplan: pin order lists [llength $listed] pins for $port_count ports"
}
foreach name $listed {
  if {[get_ports -quiet $name] eq ""} {
    error "floorplan: no port $name"
  }
}

# Pin places
# Pins go on the M4 and M6 tracks that the spine's power grid leaves clear, spread evenly
# over the spine between the two banks' edges. The first M5 straps stand 2.2 um inside each
# edge, and their via stacks put an M4 pad on every rail there and at every strap after it.
# An M4 pin on a track beside a rail had to jog off it before the first strap: 388 of the
# west edge's 886 M4 pins did, and the top's first drc found mostly M4 spacing, M4 end of
# line and V4 spacing at the west end. M6 tracks under the M6 strap pairs are left out too.
set pin_layers [dict create M4 {0.012 0.048 0.024 0.192} M6 {0.016 0.064 0.032 0.256}]
set pin_low [expr {$spine_bottom + 2.0}]
set pin_high [expr {$spine_top - 2.0}]

# An M4 track is clear when its wire keeps the layer's spacing to a rail's 24 nm pad, with
# half a wire to spare.
set rail_clearance 0.06
set m6_strap [dict get $straps M6]
set m6_band_low [expr {[dict get $m6_strap offset] - [dict get $m6_strap width] / 2}]
set m6_band [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
set m6_wide_spacing 0.072

proc track_clear {layer y} {
  if {$layer eq "M4"} {
    set rail [expr {$::core_margin + round(($y - $::core_margin) / $::row_height) * $::row_height}]
    return [expr {abs($y - $rail) >= $::rail_clearance}]
  }
  lassign [dict get $::pin_layers $layer] offset pitch width
  set pitch_m6 [dict get $::m6_strap pitch]
  set low [expr {$y - $width / 2 - $::core_margin - $::m6_band_low}]
  set low [expr {$low - floor($low / $pitch_m6) * $pitch_m6}]
  set high [expr {$low + $width}]
  return [expr {$low >= $::m6_band + $::m6_wide_spacing && \
    $high <= $pitch_m6 - $::m6_wide_spacing}]
}

proc pin_places {count} {
  set places {}
  dict for {layer grid} $::pin_layers {
    lassign $grid offset pitch
    set first [expr {int(ceil(($::pin_low - $offset) / $pitch))}]
    set last [expr {int(floor(($::pin_high - $offset) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      set y [expr {$offset + $track * $pitch}]
      if {[track_clear $layer $y]} {
        lappend places [list $y $layer]
      }
    }
  }
  set places [lsort -real -index 0 $places]
  set free [llength $places]
  if {$free < $count} {
    error "floorplan: $count pins for $free clear places on an edge"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $places [expr {int(($i + 0.5) * $free / $count)}]]
  }
  return [list $chosen $free]
}

foreach edge {west east} {
  set order [set ${edge}_order]
  lassign [pin_places [llength $order]] places free
  foreach name $order place $places {
    lassign $place y layer
    lassign [dict get $pin_layers $layer] offset pitch width length
    set x [expr {$edge eq "west" ? $length / 2 : $die_width - $length / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $length $width] -placed_status
  }
  puts [format "floorplan: %d %s pins on %d clear places from %.2f to %.2f um" \
    [llength $order] $edge $free [lindex $places 0 0] [lindex $places end 0]]
}

# Rows stop two rows further from the banks' spine edges than the grid's halo
# The floorplan stage cuts the rows around each macro by macro_halo once this script has run,
# and the power stage cuts the grid by the macro_halo of flow/yreka_adf/setup.tcl. The grid's
# M5 straps in the spine end at its outermost M6 straps, 0.51 um inside that halo, so the
# spine's outermost rails (VDD along the south banks, VSS along the north banks) had no via up
# to M5 over their whole 507 um: sign-off's ir check of the routed top read 8.8% drop on VDD
# and 10.5% on VSS, all of it on those two rows (runs/top-signoff.rst). With the rows cut
# 0.54 um further from the banks' spine edges, every rail meets the straps.
set macro_halo [list [lindex $macro_halo 0] [expr {[lindex $macro_halo 1] + 0.54}]]
