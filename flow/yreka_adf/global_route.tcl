# Top global-route settings (read by the global-route stage)

# Global-route derating
# Before the merge became a chain of column ORs, the spine carried every bank's slice east and
# overflowed by 62,556 with the bank's derating (0.25 on M2 and M3, 0.15 above), so the top
# routed with none, and detailed routing of that did not converge. With the chain, trial global
# routes of the placed top (4 extra rounds, overflow allowed) had no overflow:
#   0.25 on M2-M3, 0.15 on M4-M7: M2 56.7%, M4 41.1%, M6 16.9% used
#   0.5 on M2, 0.3 on M3, 0.1 on M4-M7: M2 56.0%, M4 54.3%, M6 21.2% used, a third less M2
# The second moves the long spine wires off M2, which the cells' pins need.
set route_layer_adjustments {M2 0.5 M3 0.3 M4-M7 0.1}
