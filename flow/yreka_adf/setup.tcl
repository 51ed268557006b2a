# Top level settings by stage

# Bank views
# The hardened bank is read as its abstract, with one Liberty view per corner: the placed
# bank's up to placement (BANK_VIEWS=abstract_place), then, without BANK_VIEWS, the routed
# bank's from the tree on. A stage may name another view folder in BANK_VIEWS (the bank's
# clock stage writes abstract_clock).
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

# Spine straps (um, offset to the middle of the first strap from the core edge)
# The power grid draws them, and the floorplan keeps the edge pins off the tracks that they
# and their via stacks block.
set straps [dict create \
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.2} \
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.16}]


# Placement
# The top's cells fill about 8% of the spine. At a target of 0.55 the placer packed the west
# end's configuration logic, the match-result port registers and the repeaters among them
# into a 30 um band of the spine at 50 to 70% of the row area, and 45% of the router's
# markers lay there (runs/top-pin-fields.rst).
set place_density 0.35

# Scan
# Ports 0 to 31 belong to the banks. The top's own core_clk flops take seven chains from
# scan_in[32], and the cfg_clk flops one chain on scan_in[39].
set scan_chains {{core_clk 7 32} {cfg_clk 1 39}}
set scan_strip 10.0

# Clock arrival before the tree
# Each clock's predicted insertion, nominal at the setup corner (ps), at which the placement
# stage's ideal clocks arrive (predict_clock_arrival, flow/lib/session.tcl). The figures are
# the mean register arrival that the fifth build's clock stage gave (core_clk 636.0 ps and cfg_clk 625.9 ps, read with
# mean_clock_arrival on its database). The clock stage fails if its tree is further from them
# than the tolerance (check_clock_insertion).
set clock_insertion {core_clk 636 cfg_clk 626}
