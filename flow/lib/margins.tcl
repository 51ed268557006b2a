# Setup and hold margins that each stage repairs to (ps)

# Each stage repairs to a margin that covers what the next one will take from it, so that
# an endpoint met at one stage misses by no more than 15 ps at the next.
set setup_margin(place) 60
set setup_margin(clock) 40
set setup_margin(route) 20

# A bank's hold reads 4 to 6 ps worse in flat timing than alone, so every stage keeps 10.
set hold_margin 10

# The stage-to-stage rule allows an endpoint that met a stage's margin to lose this much by
# the next stage. Hold repair after the tree keeps setup slack at placement's margin less it.
set stage_rule_ps 15
set hold_setup_guard [expr {$setup_margin(place) - $stage_rule_ps}]
