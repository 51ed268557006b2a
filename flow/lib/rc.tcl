# Wire RC for placement, clock tree and global-route estimates

# Per-layer resistance (kohm/um) and capacitance (fF/um)
# These start from the platform's own correlation and will be refitted to extraction on
# this block. M1 capacitance is a token positive value, because the platform's fit came out
# negative there.
set layer_rc {
  M1 7.04175e-02 1e-10
  M2 4.62311e-02 1.84542e-01
  M3 3.63251e-02 1.53955e-01
  M4 2.03083e-02 1.89434e-01
  M5 1.93005e-02 1.71593e-01
  M6 1.18619e-02 1.76146e-01
  M7 1.25311e-02 1.47030e-01
}

# Via resistance (kohm per cut)
set via_rc {
  V1 1.72e-02
  V2 1.72e-02
  V3 1.72e-02
  V4 1.18e-02
  V5 1.18e-02
  V6 8.20e-03
  V7 8.20e-03
  V8 6.30e-03
}

# Average wire for nets without a route
# The clock takes M5's figures, since the tree is routed from M4 up, while the platform's
# mixed estimate of 51 ohm/um nearly triples the tree's wire resistance.
set signal_wire_rc {3.23151e-02 1.73323e-01}
set clock_wire_layer M5

proc set_project_rc {} {
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $::via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] \
    -capacitance [lindex $::signal_wire_rc 1]
  set_wire_rc -clock -layer $::clock_wire_layer
}
