# Bank floorplan: outline, SRAMs against the north edge, pins on the spine side (south)

# Outline
# Both sides are whole sites and rows, so the top can place the bank on its own grid. The
# height was refitted from the first synthesis for 53% utilization (cells and taps over
# the rows), which also makes the strip south of the SRAMs 14 um tall. The core sits
# 1.08 um (four rows, twenty sites) inside the die on every side.
set die_width 120.96
set die_height 99.36
set core_margin 1.08
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMs
# The macro's pins lie on its west edge in R0, read data on the 37 um nearest its origin.
# SRAM 0 and 1 are mirrored (MY) so their pins face east, and SRAM 2 and 3 stay R0 with
# pins facing west. SRAM 1 and 2 feed the centre, SRAM 0 and 3 the two side channels, and
# every read-data group faces south toward the spine.
set side_channel 11.0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    regexp {g_sram\\?\[(\d+)} [$inst getName] -> index
    lappend srams [list $index [$inst getName]]
  }
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 4} {
  error "floorplan: expected four SRAMs, found [llength $srams]"
}

# Macro origins go on the 48 nm grid of M4, which puts the SRAM's pins on M4 tracks.
set macro_grid 0.048
set sram_y [expr {floor(($core_top - $sram_height) / $macro_grid) * $macro_grid}]
set sram_x [list \
  $core_left \
  [expr {$core_left + $sram_width + $side_channel}] \
  [expr {$core_right - 2 * $sram_width - $side_channel}] \
  [expr {$core_right - $sram_width}]]
set sram_orient {MY MY R0 R0}

foreach sram $srams x $sram_x orient $sram_orient {
  place_macro -macro_name [lindex $sram 1] -location [list $x $sram_y] -orientation $orient
}

# Pins
# Every signal pin is on the south edge, alternating between M3 and M5 at an even pitch.
# West to east: crossbar slots 0 to 31, requests, then scan inputs, bank number, clock,
# reset, scan enable and scan outputs in the middle, configuration, and crossbar slots 32
# to 63. Each slot's eight data bits are followed by its byte valid.
proc slot_pins {first last} {
  set pins {}
  for {set slot $first} {$slot <= $last} {incr slot} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend pins "xb_data\[[expr {8 * $slot + $bit}]\]"
    }
    lappend pins "xb_byte_valid\[$slot\]"
  }
  return $pins
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set pin_order [slot_pins 0 31]
foreach pattern {req_valid* req_base_bank* req_size* req_row* req_offset* req_format*} {
  lappend pin_order {*}[port_names $pattern]
}
lappend pin_order {*}[port_names scan_in*] {*}[port_names bank_id*] \
  core_clk bank_rst_n scan_en {*}[port_names scan_out*]
foreach pattern {cfg_valid cfg_write cfg_bank* cfg_addr* cfg_wstrb* cfg_wdata* \
  cfg_ack cfg_error cfg_rdata*} {
  lappend pin_order {*}[port_names $pattern]
}
lappend pin_order {*}[slot_pins 32 63]

set port_count [llength [get_ports *]]
if {[llength $pin_order] != $port_count || [llength [lsort -unique $pin_order]] != $port_count} {
  error "floorplan: pin order lists [llength $pin_order] pins for $port_count ports"
}

# Track grid of each pin layer (offset, pitch) and pin size (width, length)
set pin_layers {M3 M5}
set pin_grid [dict create M3 {0.009 0.036} M5 {0.012 0.048}]
set pin_size [dict create M3 {0.018 0.072} M5 {0.024 0.168}]
set edge_keepout 4.0
set pitch [expr {($die_width - 2 * $edge_keepout) / ([llength $pin_order] - 1)}]

set index 0
foreach pin $pin_order {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  lassign [dict get $pin_grid $layer] offset track
  set x [expr {$edge_keepout + $index * $pitch}]
  set x [expr {$offset + round(($x - $offset) / $track) * $track}]
  lassign [dict get $pin_size $layer] width length
  place_pin -pin_name $pin -layer $layer -location [list $x [expr {$length / 2}]] \
    -pin_size [list $width $length] -placed_status
  incr index
}
