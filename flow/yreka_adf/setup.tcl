# Top level settings by stage

# Bank views
# The hardened bank is read as its abstract, with one Liberty view per corner.
set bank_abstract build/adf_bank/abstract
lappend level_lefs $bank_abstract/adf_bank.lef
foreach corner {SS TT FF} {
  dict set level_libs $corner [list $bank_abstract/adf_bank_$corner.lib]
}

# Floorplan
# Rows stop this far from a bank (x, y in um), which leaves room for its pin access.
set macro_halo {1.08 1.08}

# Placement
set place_density 0.55
