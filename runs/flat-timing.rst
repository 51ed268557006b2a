Flat timing across the hierarchy, first run
===========================================

``make flat-timing`` (``scripts/flat_timing.tcl``): the top's final netlist with its route-stage
SPEF, and every bank copy from the bank's final netlist and SPEF by instance path, in one
OpenSTA session per mode and corner. The bank is the routed one (flow of 0aea5c4); the top was
routed on the views of the bank's clock stage (global route of cf4d820, route stage of ade57c3,
finish at 3f8fb5d). From ``build/yreka_adf/flat_timing/flat_timing.rpt``, in ps:

::

  session     setup WNS    setup TNS  hold WNS     hold TNS  setup in setup out   hold in  hold out seconds
  func_SS         12.96         0.00      0.75         0.00     55.04     23.05    152.36     36.01     451
  func_TT        105.78         0.00    -13.87       -23.88    269.10    241.83     96.26     16.81     369
  func_FF        152.91         0.00    -17.96      -732.52    397.51    353.81     57.05      5.47     363
  shift_SS      4233.41         0.00      7.24         0.00   4341.77   4233.41    105.12     36.01     375
  shift_TT      4407.03         0.00      8.57         0.00   4583.18   4407.03     61.28     16.81     367
  shift_FF      4498.69         0.00    -17.63      -533.78   4711.18   4498.69     19.78      5.47     309

  "in" and "out" are the worst paths into and out of a bank. At FF (func):
  setup into        397.51 ps  g_bank[7].u_bank/u_select.req_offset_q[5]_reg/D
  setup out of      353.81 ps  u_merge.merge_data[91]_reg/D
  hold into          57.05 ps  g_bank[0].u_bank/u_config.cfg_wdata_q[10]_reg/D
  hold out of         5.47 ps  u_merge.merge_collision[32]_reg/D

Setup is met in every session: at SS the worst path gains 49 ps over the route stage's own
figure on the clock-stage views (-36.0 ps into ``u_merge.merge_data[187]``), so those views made
the bank's outputs look later than the routed bank drives them. Hold misses at FF and TT lie
inside the top, since every path across a bank boundary meets hold; the flat report does not
name the worst path itself. A scratch sign-off run of the top on the clock-stage views put its
worst hold at the configuration bridge (``bridge_wdata[14]_reg`` to
``u_cfg_bridge.access_wdata[14]_reg``, -17.6 ps at FF, 58 endpoints). Across the
bank boundary the tightest hold is 5.47 ps out of bank 7 into the merge's collision flags, under
the 10 ps margin that the banks keep for the flat-against-alone difference. The script exits 1
on these hold misses.

Correction (runs/top-bank-pin-slew.rst): the session read the top's SPEF a second time after
the SDC, which left every net across a bank edge with neither level's wire, so every path into
or out of a bank in the tables above was timed without the wire of its edge net. The session
now reads each bank's SPEF again after the top's.
