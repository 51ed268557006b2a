# Top level settings by stage

# Bank views
# The hardened bank is read as its abstract, with one Liberty view per corner: the placed
# bank's up to placement (BANK_VIEWS=abstract_place), then, without BANK_VIEWS, the routed
# bank's (the tree, routing and finish).
set bank_abstract build/adf_bank/abstract
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_abstract build/adf_bank/$::env(BANK_VIEWS)
}
lappend level_lefs $bank_abstract/adf_bank.lef
foreach corner {SS TT FF} {
  dict set level_libs $corner [list $bank_abstract/adf_bank_$corner.lib]
}

# Floorplan
# Rows stop this far from a bank (x, y in um), which leaves room for its pin access.
set macro_halo {1.08 1.08}

# Rows stop two rows further from the banks' spine edges than the grid's halo
# The grid's M5 straps in the spine end at its outermost M6 straps, 0.51 um inside the halo,
# so the spine's outermost rails (VDD along the south banks, VSS along the north banks) had no
# via up to M5 over their whole 507 um. Sign-off's ir check of the routed top read 8.8% drop on
# VDD and 10.5% on VSS, all of it on those rows (2,088 and 2,562 nodes over 1.8%, at y 100 to
# 110 and 200 to 210 um). Without the two outermost rows, every rail meets the straps.
set row_halo {1.08 1.62}

# Placement
set place_density 0.55

# Scan
# Ports 0 to 31 belong to the banks. The top's own core_clk flops take seven chains from
# scan_in[32], and the cfg_clk flops one chain on scan_in[39].
set scan_chains {{core_clk 7 32} {cfg_clk 1 39}}
set scan_strip 10.0
