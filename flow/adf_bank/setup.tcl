# Bank partition settings by stage

# Floorplan
# Rows stop this far from an SRAM (x, y in um), which leaves room for its pin access.
set macro_halo {1.08 1.08}

# Placement
set place_density 0.62
