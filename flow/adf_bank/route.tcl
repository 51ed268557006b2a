# Bank routing settings

# Global-route derating
# With 0.25 on every layer the first pass overflowed and took 30 extra rounds (7 minutes)
# to clear, while M4 to M6 stayed at 28 to 38% of their capacity and M3 reached 62%. The
# upper layers are therefore derated less, which moves the long wires up there.
set route_layer_adjustments {M2-M3 0.25 M4-M6 0.15}

# Detailed-route passes
# The first pass over the bank took 39.7 minutes on 8 threads and left 21,191 markers
# (commit ca32b3b), and the passes after it take about as long, so the router stops after
# three (-droute_end_iter counts from the first pass, numbered 0); its markers stand in the
# route report.
set route_end_iteration 2
