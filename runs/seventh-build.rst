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

Not run yet
-----------

The top's detailed route (about 160 minutes on 10 threads in the fifth build), its ECO and
finish, the pair from global route to extraction at the top, the top's views, both levels'
sign-off on this build, flat timing, scan shift, SLVT and correlation at the top. The bank's
sign-off (``make signoff-adf_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``) said SIGNOFF PASS,
28 passed, with the lock compared (setup +64.5 ps, hold +10.05 ps, cell area 3,042.7 um2, 15,970
timed endpoints). Its figures were taken back out of ``runs/signoff.csv``, whose top rows are the
fifth build's, until the top is signed off on this bank. Until both levels are signed off, the fifth build stays the
layout that the README's sign-off figures come from.
