# Top global-route settings (read by the global-route stage)

# Global-route derating
# Before the merge became a chain of column ORs, the spine carried every bank's slice east and
# overflowed by 62,556 with the bank's derating (0.25 on M2 and M3, 0.15 above), so the top
# routed with none, and detailed routing of that did not converge. With the chain, trial global
# routes of the placed top (4 extra rounds, overflow allowed) had no overflow:
#   0.25 on M2-M3, 0.15 on M4-M7: M2 56.7%, M4 41.1%, M6 16.9% used
#   0.5 on M2, 0.3 on M3, 0.1 on M4-M7: M2 56.0%, M4 54.3%, M6 21.2% used, a third less M2
# The second moves the long spine wires off M2, which the cells' pins need.
#
# Calibrated against the router (scripts/route_map.py): on the first router pass of the top of
# deb7d51 (13,881 markers; global route with the second setting), bins of 10 x 5 um with more
# than 40% of their M2 tracks in the guides held 12 to 67 markers each against 0.4 to 2.5
# below, M3 rose from 3.5 a bin at 20 to 30% to 25 at 60 to 70%, M4 held 5 to 9 a bin at 50 to
# 80%, and M6 stayed under 1.5 a bin up to 70%. So the long wire moves from M2 and M4 to M6.
# A trial global route of the tree-stage database of deb7d51 with the setting below had no
# overflow; bins with M2 over 40% fell from 145 to 52 and bins with M4 over 60% from 423 to
# 28, while M6 (from 25.5% to 53.1% of its derated capacity) went over 60% in 260 bins.
set route_layer_adjustments {M2 0.65 M3 0.45 M4 0.3 M5-M7 0.1}

# Slew and capacitance margins of repair_design on the global route (percent)
# On the routed and extracted top, sign-off found 4 repeater outputs over the 0.32 ns slew limit
# at SS (0.369 ns the worst) and 4 scan-port gates over their 92.16 fF limit (106.6 fF the
# worst), and on M2 to M6 the top's estimated wire capacitance per layer lay between 17.1%
# below and 29.6% above the extracted (scripts/correlation.tcl). Repair on the global route
# keeps 20% below each limit.
set repair_design_margins {-slew_margin 20 -cap_margin 20}

# Hold margin
# The routed top missed hold at FF by 17.6 ps on 58 endpoints of the configuration bridge
# (cfg_clk at 297 ps against core_clk at 399 ps at FF) where its global route had left
# -1.6 ps. A trial that repaired hold to 30 ps here found 6,981 of the 10,888 endpoints under
# that margin and was stopped before its buffers went in; the flow's 10 ps stays, and the
# bridge's two trees are to be matched at FF as well as at SS.
