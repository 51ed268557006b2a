Seventh build: repair to the stage-to-stage floor
=================================================

Both levels were built again from 4b03bc9 in the build folder of the sixth build, so the stages
ran from the floorplan on because every stage reads ``flow/lib``. The flow differs from the
fifth build's in three ways: placement times ideal clocks at the predicted insertion (68b01df),
the global-route stage repairs again after its last reroute while setup is below 25 ps or FF
hold below 0 (b8a04d0), and the tree and global-route stages repair setup to 50 and 30 ps and
keep it there in their hold repair (4b03bc9). The commands were ``make -j3 THREADS=4
abstract-place-adf_bank``, then ``make THREADS=12 abstract-adf_bank`` beside ``make THREADS=3
place-yreka_adf``, then ``make THREADS=12 groute-yreka_adf``.

Bank
----

Placement and its image came out byte for byte as in the sixth build (the image stage found
its input unchanged), +65.7 ps with 17,884 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - placement
     - +65.7
     -
   * - tree (19,270 cells)
     - +57.4
     - +10.0
   * - global route, repair rounds 1, 2 and 3
     - -63.5, -41.2, +49.5
     - +10.0 after round 3
   * - detailed route, extracted (0 markers, 2,089 s)
     - +64.7
     - +6.7

The second repair round's reroute left the stage at -41.2 ps again, and the third round
brought it to +49.5 ps. ``make stage-slack-adf_bank THREADS=3`` passes (the bank's first pass
of the rule on a routed build):

.. code-block:: text

   pair                      margin     met missing     lowest  max loss  >15.0   fail
   place to clock                60    7878       2      57.38    269.01   2619      0
   clock to global_route         40    7981       0      49.54    197.47   2222      0
   global_route to extracted     20    7981       0      64.70     49.18    788      0

The two missing endpoints are scan inputs whose chain the tree stage restitched.

The bank's ECO (full repair, two rounds, 0 router markers) ended at SS +64.5 ps and FF hold
+10.1 ps, 1,747 s. ``make correlation-adf_bank THREADS=3`` on its final database still fails:
75.1% of 1,469 long nets within 10% on the global-route estimate, 60.1% of 1,452 signal nets on
placement, 41.2% of 17 clock nets on the clock tree, against 95% (capacitance within 0.96% on
every layer). The check reads the level's ``6_final`` files while its make target waited only
for the route stage, so an earlier run of it, before this bank's finish, had read the sixth
build's final database (74.1%, 59.3% and 60.0%); the target now waits for the finish stage.

Top
---

The top's placement was again byte for byte the sixth build's (+61.4 ps, 29,536 cells). Its
tree, on the seventh build's bank views, was built at 640.7 ps for core_clk and 650.8 ps for
cfg_clk against 636 and 626 ps predicted, SS +50.5 ps, FF hold +9.9 ps, 34,204 cells (870 s on
12 threads). The stage-to-stage check from placement to the tree (``STAGE_VIEWS="place
clock"``, 3 threads) passes: 12,787 endpoints met 60 ps, the lowest of them is +50.50 ps after
the tree, and 5 scan inputs are no endpoint after the restitch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint (SS, ps)
     - fifth build, placement to tree
     - seventh build, placement to tree
     - seventh build, global route
   * - ``s_axi_awready_reg/D``
     - +242.92 to +21.48
     - +173.86 to +69.99
     - +77.94
   * - ``s_axi_arready_reg/D``
     - +221.36 to +31.22
     - +152.60 to +73.48
     - +81.92
   * - ``u_lookup.select_q[37]_reg/D``
     - one of the fifth build's 8 endpoints
     - +237.87 to +89.97
     - +103.11

The top's global route (768 s on 12 threads) reached +34.7 ps before repair, +39.5 ps after the
first round and +30.0 ps after the second (FF hold +3.3 ps), with no overflow, so no further
round ran. The stage-to-stage check up to global route (``STAGE_VIEWS="place clock
global_route"``, 8 threads) passes both pairs:

.. code-block:: text

   pair                      margin     met missing     lowest  max loss  >15.0   fail
   place to clock                60   12787       5      50.50    322.67   6762      0
   clock to global_route         40   12787       0      30.01     57.70    559      0

The fifth build's top failed the first pair at 8 endpoints and the sixth build's at 14. The
fourth build's, before the AXI slave took the ``core_rst_n`` pin, failed it at 5 and the second
pair at 1.

Top route and the pair from global route to extraction
------------------------------------------------------

``make route-yreka_adf THREADS=12`` routed the top in 6,916 s (detailed route 6,701 s): 8,404
markers after the first pass, then 851, 495, 2 and 0. The route stage reads 34,761 cells, 5.0%
SLVT, and extracted SS setup -16.3 ps (TNS -22.9 ps), FF hold -4.4 ps (TNS -6.8 ps).
``make stage-slack-yreka_adf THREADS=4`` then read all four views:

.. code-block:: text

   view                 WNS  reported  seconds  database
   place              61.38      61.4       49  build/yreka_adf/4_place.odb
   clock              50.50      50.5       74  build/yreka_adf/5_clock.odb
   global_route       30.01      30.0       82  build/yreka_adf/6_global.odb
   extracted         -16.26     -16.3      164  build/yreka_adf/6_route.odb

   pair                      margin     met missing     lowest  max loss  >15.0   fail
   place to clock                60   12787       5      50.50    322.67   6762      0
   clock to global_route         40   12787       0      30.01     57.70    559      0
   global_route to extracted     20   12787       0     -16.26    100.99   1526      2
         -16.26 ps after    53.49 ps  g_bank[3].u_bank/cfg_wdata[29]
          -6.62 ps after    55.83 ps  g_bank[3].u_bank/cfg_wdata[15]

The check fails at 2 endpoints, both from global route to extraction; neither is a port path.
The AXI READY registers and ``select_q[37]`` keep their margin at every stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint (SS, ps)
     - placement
     - tree
     - global route
     - extracted
   * - ``s_axi_awready_reg/D``
     - +173.86
     - +69.99
     - +77.94
     - +98.40
   * - ``s_axi_arready_reg/D``
     - +152.60
     - +73.48
     - +81.92
     - +101.54
   * - ``u_lookup.select_q[37]_reg/D``
     - +237.87
     - +89.97
     - +103.11
     - +114.10

The path into ``g_bank[3].u_bank/cfg_wdata[29]`` was traced with ``report_checks`` on
``6_global.odb`` (global-route estimate) and on ``6_route.odb`` with its SPEF, and the layers
of its nets were read from the guides and the routed wires. It starts at ``cfg_wdata[29]_reg``
in the west column and reaches bank 3 in the east through two wire repeaters and three
placement buffers. The 69.8 ps that it loses split as follows: the launch clock arrives 40 ps
earlier and the capture clock 38 ps earlier extracted, so the clocks cancel within 2 ps, and
the data path is 68 ps slower. Almost all of that is in two nets:

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Net (driver)
     - routed wire
     - wire capacitance, estimate / extracted (fF)
     - wire delay to the next buffer (ps)
     - slew there (ps)
   * - ``net30341`` (``wire30345``)
     - M4 114.1, M3 10.0, M5 1.0 um, 9 vias
     - 23.7 / 28.5
     - 27.4 / 47.6
     - 88.8 / 147.6
   * - ``net30340`` (``wire30344``)
     - M3 97.0, M2 32.5, M4 0.8 um, 32 vias
     - 17.6 / 22.3
     - 30.2 / 56.2
     - 94.1 / 171.1

Both nets follow their guides to within a few microns on each layer, and their SPEF
resistance (2,543 and 4,597 ohm summed) is within 1% of the fitted layer and via resistance
(``flow/lib/rc_fit.tcl``) applied to their routed lengths and vias. Their extracted wire capacitance is 20% and 27% above the estimate's, against the
per-layer figures fitted on all nets (M3 0.129 fF/um at the top): these bus wires run beside
others. The miss is the global-route estimate's spread on long nets, which the correlation
check reports (below). The path into ``cfg_wdata[15]`` was not traced. The miss is not mended
in this build.

Top ECO, finish and project checks
----------------------------------

``make eco-yreka_adf THREADS=11`` started at SS -16.26 ps, FF hold -4.40 ps (guard 5.0 ps) and
7 pins over a limit, so it ran its full repair: 4 slew buffers beside wire repeaters that drove
290 to 320 ps, and 127 new, resized or moved cells with 125 nets routed again. The router came
to 0 markers after its fifth pass (2,371 markers after the first, 812 after the second), 5,403
s of the stage's 5,746 s. After the ECO: SS +10.4 ps, FF hold +9.2 ps, 34,881 cells, 0 markers;
no second round. ``make image-yreka_adf THREADS=12`` wrote the final database and GDS in 319 s
(34,881 cells, 5.0% SLVT, 8.7% utilization); its picture is ``runs/yreka_adf_final.png``.

Project checks on the final top (``THREADS=6`` unless named):

- ``make slvt-yreka_adf``: PASS, 5.0% of 34,881 cells.
- ``make correlation-yreka_adf``: FAIL, 74.3% of 12,019 long nets within 10% on the
  global-route estimate, 68.9% of 11,972 signal nets on placement, 31.9% of 47 clock nets on the
  clock tree, against 95%; capacitance within 1.15% on every layer with wire.
- ``make utilization-yreka_adf`` (placement): PASS, 7.6%, channels 5.13 to 5.18 um.
- ``make scan-chains-yreka_adf`` (placement): PASS, 40 chains, 31,040 flops.
- ``make pin-map-yreka_adf``: pin table regenerated.
- ``make views-readback-yreka_adf THREADS=8``: the top's timing views at SS, TT and FF were
  each written in a session of its own (1,835 and 1,750 s for FF and TT, which ran side by
  side; SS ran first, and its stamp was written by hand with the hash that make computes after
  the make that started it was stopped while the session went on to its end), then the views
  and manifest (22 views) were written and read back, with the GDS check passing.
- ``make scan-shift-yreka_adf THREADS=4``: PASS, 40 chains, 31,040 flops, 1,908 shift cycles
  (742 s).
- ``make flat-timing THREADS=6``: FAIL. Setup and hold are met in both modes at SS, TT and FF
  (func SS +10.95 ps, func FF hold +9.17 ps, shift FF hold +2.61 ps), but 2 pins are over their
  slew limit at SS in both modes: ``g_bank[7].u_bank/hold7107/A`` 348.34 ps and
  ``g_bank[7].u_bank/hold6343/A`` 329.62 ps against 320 ps, the hold buffers behind bank 7's
  ``cfg_wdata[11]`` and ``cfg_wdata[9]`` inputs. A probe session on the final top with the
  bank's SS view and the final SPEF reads the slew at the bank pins themselves as 348.09 and
  329.09 ps, over the 320 ps that the view gives them: ``place25880`` (BUFx3) drives 32.6 fF
  and 110 ps of wire into ``g_bank[7].u_bank/cfg_wdata[11]``, at the end of the same kind of
  repeater chain as the stage-to-stage endpoints above. The ECO stage started with 7 pins over
  a limit and reports no count after its route of the changed nets, so where these two came
  back was not traced. On the fifth build this check passed, and sign-off's electrical
  check read a bank's configuration input at 310.3 ps; on this build it can be expected to fail
  on these two pins.

.. code-block:: text

   session     setup WNS    setup TNS  hold WNS     hold TNS  setup in setup out   hold in  hold out   slew     worst seconds
   func_SS         10.95         0.00     31.27         0.00     13.13     29.34    177.49     38.69      2    348.34     436
   func_TT        115.81         0.00     18.63         0.00    207.35    266.82    112.46     23.09      1    322.01     514
   func_FF        168.00         0.00      9.17         0.00    328.07    388.52     75.43     11.59      0      0.00     502
   shift_SS      4184.44         0.00     24.45         0.00   4187.07   4184.44    114.09     38.69      2    348.34     468
   shift_TT      4371.39         0.00     12.08         0.00   4401.07   4371.39     67.88     23.09      1    322.01     441
   shift_FF      4479.08         0.00      2.61         0.00   4510.11   4479.08     40.62     11.59      0      0.00     457

Not run yet
-----------

The top's sign-off run (``make bumps-yreka_adf``, then ``signoff run signoff/yreka_adf.toml -j 10
--record``; 112 minutes on the fifth build, of which its routing check took 111) has not run on
this build, so the top is not signed off on it. The bank's sign-off (``make signoff-adf_bank
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``, run again on 2026-12-25 on the same final bank) said
SIGNOFF PASS, 28 passed, with the lock compared (setup +64.5 ps, hold +10.05 ps, cell area
3,042.7 um2, 30.97 mW, 15,970 timed endpoints). Its figures were taken back out of
``runs/signoff.csv``, whose top rows are the fifth build's, until the top is signed off on this
bank. The bank's project checks on its final database pass: SLVT 4.4% of the cells, utilization
53.7% at placement, scan chains and scan shift (4 chains of 818 flops, 1,908 shift cycles),
and its views were written and read back with the GDS check passing. Until both levels are
signed off, the fifth build stays the layout that the README's sign-off figures come from.
