# Setup and hold margins that each stage repairs to (ps)

# Each stage repairs to a margin that covers what the next one will take from it, so that
# an endpoint met at one stage misses by no more than 15 ps at the next.
set setup_margin(place) 60
set setup_margin(clock) 40
set setup_margin(route) 20

# A bank's hold reads 4 to 6 ps worse in flat timing than alone, so every stage keeps 10.
set hold_margin 10

# The stage-to-stage rule allows an endpoint that met a stage's margin to lose this much by
# the next stage.
set stage_rule_ps 15

# Setup repair after the tree and at global route
# Repairing only to the stage's own margin left endpoints that had met the stage before
# between that margin and the rule's floor: 14 on the sixth build's top after the tree, at
# 39.9 to 44.3 ps against 45. These two stages therefore repair setup, and keep it in their
# hold repair, to the floor plus 5 ps for legalization and the reroute.
set setup_repair(clock) [expr {max($setup_margin(clock), $setup_margin(place) - $stage_rule_ps + 5)}]
set setup_repair(route) [expr {max($setup_margin(route), $setup_margin(clock) - $stage_rule_ps + 5)}]
