# Top ECO settings (read by the ECO stage only, so that changing them leaves the route as it is)

# Hold guard
# The ECO stage leaves a routed database without edits when its hold is at this guard and it
# meets the stage's other bars, and repairs hold below it by threshold-voltage swaps, which
# change no wire, before it falls back on hold buffers and a detailed route
# (flow/stages/eco.tcl). The flow's 10 ps hold margin (flow/lib/margins.tcl) is set by the
# bank, whose hold reads 4 to 6 ps worse in flat timing than alone. The top's own paths are
# timed here through the banks' views, as sign-off times them: on the routed top of ca569d2
# the worst flat hold was +1.85 ps (shift mode, FF) where the route stage's own worst at FF
# was +3.6 ps, 1.75 ps apart (runs/top-bank-pin-slew.rst). The guard keeps 5 ps.
set eco_hold_guard 5.0

# Hold repair by threshold-voltage swaps before any hold buffer
source flow/stages/eco_swap.tcl
