# ASAP7 set-up: views, corners and cell lists, read from the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours
# LVT comes first, so flops, ties, taps and clock cells are LVT. SLVT is capped at 32% of
# the logic cells, which the reports after each stage count.
set vt_flavours {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]
set slvt_cap_pct 32.0

# Corners
# SS is the setup corner, FF the hold corner and TT the power and IR corner.
set setup_corner SS
set hold_corner FF
set power_corner TT

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $flavour]_1x_220121a.lef
}
set sram_master fakeram_256x128
set sram_lef $lef_dir/$sram_master.lef

# Timing views
# The SRAM has one typical view, which serves every corner with the SDC's 10% derate.
set sram_lib $lib_dir/$sram_master.lib

proc kit_liberty {corner} {
  set files {}
  foreach flavour $::vt_flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "kit: missing Liberty $file"
    }
  }
  return $files
}

# Don't-use patterns
# The kit's own bars on *x1p* and *xp* cells stay. Scan flops and clock gates enter only
# through the scan swap and the clock-gate wrapper. DFFHQx4 has no scan twin, so keeping it
# out makes every flop map to DFFHQN, which the floorplan stage turns into SDFH.
set dont_use_patterns {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
}

# The FF view of the RVT XOR and XNOR cells has arcs that the SS view lacks (STA-1111), so
# hold at FF would be timed wrongly through them. LVT and SLVT have the same cells.
lappend dont_use_patterns XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# Cells placed by the flow
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_suffix
set tie_low_master TIELOx1_ASAP7_75t_$primary_suffix
set tie_high_master TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_port L
set tie_high_port H
set fill_masters {}
foreach flavour $vt_flavours {
  set suffix [dict get $vt_suffix $flavour]
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${base}_ASAP7_75t_$suffix
  }
}

# Taps
# Sign-off wants every cell within 30 um of a tap along both wells. Taps every 25 um in a
# checkerboard leave at most half of that in any row.
set tap_distance 25

# Clock tree cells
set clock_buffers [list BUFx4_ASAP7_75t_$primary_suffix BUFx8_ASAP7_75t_$primary_suffix \
  BUFx12_ASAP7_75t_$primary_suffix BUFx16f_ASAP7_75t_$primary_suffix]
set clock_root_buffer BUFx24_ASAP7_75t_$primary_suffix
set clock_inverters [list CKINVDCx5p33_ASAP7_75t_$primary_suffix \
  CKINVDCx8_ASAP7_75t_$primary_suffix CKINVDCx12_ASAP7_75t_$primary_suffix \
  CKINVDCx16_ASAP7_75t_$primary_suffix]

# Hold repair and port buffers
set hold_buffer BUFx2_ASAP7_75t_$primary_suffix

# Routing layers by level
# M1 carries cell pins and rails, so signal routing starts on M2 as in the kit. Banks stop
# at M6, the top at M7. M8 and M9 carry power only.
set signal_layers [dict create adf_bank {M2 M6} yreka_adf {M2 M7}]
set clock_layers [dict create adf_bank {M4 M6} yreka_adf {M4 M7}]

# Track grid of the platform
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
