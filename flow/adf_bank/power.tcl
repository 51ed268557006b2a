# Bank power grid on M1 to M6, with the M6 straps as the bank's supply pins

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rails. M5 straps run north to south over the SRAMs and the logic,
# and the M6 straps above them are the pins that the top joins with M7.
# The bank's share of the static drop is 0.7% per rail (4.9 mV at TT), and most of it is
# lost along the rails between M5 straps. With the SRAMs at 3 mW and the placed logic at
# default activity, a 4.32 um M5 pitch gave 0.21% on VDD against 0.35% at 5.4 um. With the
# clock tree in, sign-off read 1.24% at 4.32 um (flow of b274ca4), at the middle column's
# west edge where the tree's BUFx16f and BUFx24 and the gates' cluster buffers stand. On the
# clock stage's database the drop at TT (analyze_power_grid, placement parasitics; 8.94 mV
# where sign-off read 8.67 on the old tree) was 6.72 mV at 4.32 um, 4.05 mV with M5 at
# 2.88 um and M6 at 4.32 um, and 3.13 mV at 2.16 um; the global route of that tree used
# 69.0%, 72.2% and 70.5% of M3 and 315.9, 329.1 and 311.8 mm of wire. M5 is at 2.16 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The macros' VDD and VSS are M4 bars across their full width, and the core grid's M5
# straps cross them, so vias between the two are all that is needed.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# No grid via at an SRAM's pin edge
# The M5 strap pair nearest SRAM 1's east edge (its pins, the macro being mirrored) crosses the
# ends of the macro's M4 supply bars, and pdngen puts a V4 there whose M4 enclosure ends 39 nm
# short of the router's wire on the pin of the same track: M4.S.2 (40 nm end to end). The
# router does not see it, since the macro's M4 obstruction covers both, and the bank's own
# sign-off leaves out markers among a black box's pins; at the top, where the SRAM is an empty
# cell of the bank's GDS, the whole run of the second rebuild found 18 such markers, nine pins of
# SRAM 1 in each of banks 1 and 5 (runs/second-rebuild.rst). Every grid via whose M4 part comes
# within 0.1 um of a macro's pin column is taken out; each bar keeps its vias to the other
# straps that cross it (one pair every 2.16 um along its 16.7 um).
proc level_power_after_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  set m4 [[ord::get_db_tech] findLayer M4]
  set doomed {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set px0 ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set b [$iterm getBBox]
      if {$px0 eq "" || [$b xMin] < $px0} { set px0 [$b xMin] }
      if {$px0 eq "" || ![info exists px1] || [$b xMax] > $px1} { set px1 [$b xMax] }
    }
    if {$px0 eq ""} {
      error "power: [$inst getName] has no signal pin"
    }
    set ibox [$inst getBBox]
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $m4} {
              continue
            }
            set x0 [expr {$vx + [$box xMin]}]
            set x1 [expr {$vx + [$box xMax]}]
            set y0 [expr {$vy + [$box yMin]}]
            set y1 [expr {$vy + [$box yMax]}]
            if {$y1 < [$ibox yMin] || $y0 > [$ibox yMax]} {
              continue
            }
            set gap [expr {max($px0 - $x1, $x0 - $px1, 0)}]
            if {$gap < $reach && [lsearch -exact $doomed $sbox] < 0} {
              lappend doomed $sbox
              dict incr counts "[$inst getName] $name"
            }
          }
        }
      }
    }
    unset px1
  }
  foreach sbox $doomed {
    odb::dbSBox_destroy $sbox
  }
  dict for {key count} $counts {
    puts "power: $key, $count vias at the pin column"
  }
  puts "power: [llength $doomed] grid vias within 0.1 um of an SRAM's pin column taken out"
}
