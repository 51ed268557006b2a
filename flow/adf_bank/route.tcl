# Bank detailed-route settings (read by the route stage only, so that changing them
# leaves the global route as it is)

# Detailed-route passes
# The first pass over the bank took 39.7 minutes on 8 threads and left 21,191 markers
# (commit ca32b3b), and the passes after it take longer: three passes took 2 h 48 min and
# left 21,191, 7,207 and 6,473 markers. The third pass removed a tenth of the markers in
# 65 minutes, so the router stops after two (-droute_end_iter counts from the first pass,
# numbered 0); its markers stand in the route report.
set route_end_iteration 1
