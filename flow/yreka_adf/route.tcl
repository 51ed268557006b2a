# Top detailed-route settings (read by the route stage only, so that changing them
# leaves the global route as it is)

# Detailed-route passes
# On the first build the first pass took 68 minutes on six threads and left 14,331 markers,
# with the west end's logic packed to 50 to 70% of its rows and pins on tracks that strap
# vias block, and the router was stopped there. With the pins on clear tracks and a
# placement density of 0.35 (runs/top-pin-fields.rst) it ran to its own end (an empty value).
# On the calibrated global route (runs/top-route-calibration.rst) the router went from 11,013
# markers after the first pass to 160 after the eighth (2 h 45 min on 13 threads), all but one
# of them Rect Only on the trunk's wide wires (below), at about 6 minutes a pass with no
# progress; it was stopped there, and a stopped router saves nothing. The stage now ends after
# the tenth pass (9, counted from 0), so that it always writes its database and marker report.
set route_end_iteration 9

# Trunk width
# The top's clock trunk, tap and delay nets carry the rule clock_trunk (flow/yreka_adf/clock.tcl).
# The kit's M2 to M7 are RECTONLY, and where a wire of double width meets a via whose enclosure
# is a default-width bar, their union is not a rectangle. Every Rect Only marker of the first
# router pass of the top of deb7d51 (515: M4 191, M5 153, M2 132, M3 36, M6 3) was on such a
# net, and on the calibrated route they were 159 of the 160 markers left after the eighth pass
# (M4 66, M5 87, M2 6). On M6 and M7 a double width breaks the deck's M6.W.3 and M7.W.3 (no even
# multiple of the minimum width) where a trunk piece is short. The rule is double spacing at
# the layer's own width, as the tree builder's own rules are, which route clean; the clock
# stage now makes it so, and this stage holds every layer to it.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "route: no rule clock_trunk in the database"
}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "route: clock_trunk has no rule on $name"
  }
  $layer_rule setWidth [$layer getWidth]
  puts "route: clock_trunk on $name at [$layer getWidth] dbu wide, [$layer_rule getSpacing] dbu apart"
}
