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


# Placement
set place_density 0.55

# Scan
# Ports 0 to 31 belong to the banks. The top's own core_clk flops take seven chains from
# scan_in[32], and the cfg_clk flops one chain on scan_in[39].
set scan_chains {{core_clk 7 32} {cfg_clk 1 39}}
set scan_strip 10.0
