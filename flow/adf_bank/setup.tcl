# Bank partition settings by stage

# Floorplan
# Rows stop this far from an SRAM (x, y in um), which leaves room for its pin access.
set macro_halo {1.08 1.08}

# Placement
# At 0.62 the densest 10 um bins went from 63% at placement to 97% after the tree and hold
# repair, and detailed routing met 16,877 markers in its first pass.
set place_density 0.58

# Scan
# Four chains on core_clk from scan_in[0], in snake order over 10 um strips
set scan_chains {{core_clk 4 0}}
set scan_strip 10.0

# Clock
# The byte gates hang in clusters on leaf buffers of their own, their registers one gate
# delay after the free registers (flow/stages/clock.tcl). Late clusters are not moved up
# the tree (no gate_clock_offset): moved, they brought the gated registers' mean from 21.4
# to 18.8 ps after the free registers' at FF, and their buffers, beside the level-2
# drivers, drove wires of up to 70 um (74 ps of Elmore delay at TT).
set clock_gates_on_leaves 1
set gate_cluster_um 10.0
# Gates whose registers span more than this (x plus y, um) share them with a twin gate; the
# clusters' leaf buffers sit halfway from their feed's driver to their gates, and keep this
# far apart (flow/stages/clock.tcl).
set gate_clone_span_um 20.0
set cluster_buffer_reach 0.5
set cluster_buffer_spacing_um 3.0

# Clock arrival before the tree
# Each clock's predicted insertion, nominal at the setup corner (ps), at which the placement
# stage's ideal clocks arrive (predict_clock_arrival, flow/lib/session.tcl). The figures are
# the mean register arrival that the fifth build's clock stage gave (core_clk 249.2 ps, read with
# mean_clock_arrival on its database). The clock stage fails if its tree is further from them
# than the tolerance (check_clock_insertion).
set clock_insertion {core_clk 249}
