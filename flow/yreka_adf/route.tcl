# Top detailed-route settings (read by the route stage only, so that changing them
# leaves the global route as it is)

# Detailed-route passes
# The first pass took 68 minutes on six threads and left 14,331 markers, and the second had
# covered a fifth of the die after 33 minutes, so the router stops after the first pass
# (-droute_end_iter counts passes from 0); its markers stand in the route report.
set route_end_iteration 0
