Sixth build: placement at the predicted clock arrival, hold repair under a setup guard
======================================================================================

The fifth build's top lost 221 ps of setup slack on the AXI READY registers between placement
and the tree (``s_axi_awready_reg/D`` +242.92 to +21.48 ps, the worst of its 8 stage-to-stage
endpoints). Reading the two stages' paths (``report_checks -format full_clock_expanded`` on
``4_place.odb`` and ``5_clock.odb`` of the fifth build) split that loss in two:

- 100 ps from the clock. At placement both clocks were ideal at zero. After the tree the
  ``core_rst_n`` input delay counts from the reference register ``hv_out[702]_reg`` at its late
  arrival, 683.0 ps, while ``s_axi_awready_reg`` captures on cfg_clk at its early arrival,
  582.9 ps. The match-result path into ``u_lookup.select_q[37]_reg`` lost 90 ps the same way
  (683.0 against 592.7 ps).
- 125 ps from hold buffers. The clock stage's hold repair put five buffers (``hold32159``,
  ``hold30885``, ``hold32160`` before the port buffer ``input674``, ``hold30886`` after it,
  ``hold31276``) on the pin's shared net, for ``core_rst_n_q_reg``, whose capture is 60 ps after
  the reference at FF. Its guard on setup was zero, so it spent the READY registers' slack down
  to +21.5 ps. The match-result path took six buffers, 175 ps.

The other five endpoints have other causes. ``req_valid[0]_reg/D``, ``req_valid[3]_reg/D`` and
``u_lookup.request_error[1]_reg/D`` are register paths launched by gated ``overhead`` registers,
which the tree clocks one gate delay after the free ones (716.0 against 591.0 ps at SS).
``hv_out[441]`` is an output port whose launching register's QN got the scan input of
``op_data[7]_reg`` when the clock stage restitched the chains by leaf: 39.3 fF and 243.5 ps of
clock-to-output, against 3.2 fF and 71.5 ps at placement. ``g_bank[7].u_bank/cfg_wstrb[3]`` is
a bank input whose launching register's QN load went from 3.3 to 9.0 fF in the same restitch.

Flow change (68b01df): the placement stage gives each clock its level's predicted insertion
(``clock_insertion``: top core_clk 636 ps and cfg_clk 626 ps, bank core_clk 249 ps, the
fifth build's mean register arrival at SS, nominal). Input ports launch at that figure times
1.10, the SDC's derate span. The clock stage fails if its tree's mean is more than 10% from
the prediction. Its two hold repairs keep every endpoint's setup slack at 45 ps, which is
placement's margin less the 15 ps rule. On the fifth build's ``4_place.odb``, read again with
the prediction (a probe session, not a stage), ``u_lookup.select_q[37]_reg/D`` went from +300.4
to +236.8 ps and ``s_axi_awready_reg/D`` from +242.9 to +169.3 ps. Register paths and output
ports kept their slack, and the WNS stayed at +62.9 ps.

Trial of the top on the fifth build's bank
------------------------------------------

This trial ran in a scratch worktree at 68b01df on 5 threads (4 for global routing). It used the
fifth build's ``3_power.odb`` and the fifth build's bank views (``abstract_place`` and
``abstract``), with ``flow/stages/place.tcl``, ``clock.tcl`` and ``global_route.tcl`` run
directly. Stage-to-stage figures come from ``LEVEL=yreka_adf STAGE_VIEWS=... tclsh
scripts/stage_slack.tcl`` in that worktree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fifth build
     - trial
   * - placement WNS at SS
     - +62.9
     - +60.3, 29,569 cells
   * - tree: setup SS, hold FF
     - +21.5, +10.0
     - +40.2, +9.9; 33,922 cells, 3,373 hold buffers
   * - insertion predicted and built (nominal, SS)
     - none
     - core_clk 636.0 and 637.0, cfg_clk 626.0 and 625.9 ps
   * - global route: setup SS, hold FF
     - +18.4, +3.8
     - +22.5, +4.6; no overflow
   * - placement to tree: endpoints below 45 ps
     - 8
     - 3: ``req_valid[0]_reg/D`` 60.34 to 40.20, ``req_row[29]_reg/D`` 68.58 to 43.73,
       ``u_lookup.request_error[1]_reg/D`` 71.63 to 44.78 ps
   * - tree to global route: endpoints below 25 ps
     - 0
     - 2: ``req_valid[0]_reg/D`` 40.20 to 22.54, ``req_row[29]_reg/D`` 43.73 to 24.79 ps

In the trial the READY and match-result endpoints met the rule:

- ``s_axi_awready_reg/D``: +167.61 ps placed, +67.18 ps after the tree.
- ``s_axi_arready_reg/D``: +146.39 and +77.36 ps.
- ``u_lookup.select_q[37]_reg/D``: +237.93 and +66.85 ps.

``hv_out[441]`` went from +240.57 to +258.92 ps and ``g_bank[7].u_bank/cfg_wstrb[3]`` from
+331.83 to +178.18 ps. All the remaining endpoints are the gated-register paths. In the fifth
build ``req_valid[0]_reg/D`` reached +39.57 ps after the tree, below the clock stage's 40 ps
margin, so the rule did not hold it at global route. Here it reaches +40.20 ps, and global
route moves every clock arrival about 50 ps earlier and its common path 11 ps shorter: capture
591.0 to 544.7 ps, launch 715.9 to 662.8 ps, reconvergence credit 55.1 to 43.8 ps.

The new layout
--------------

``make -j2 THREADS=5 image-adf_bank abstract-adf_bank abstract-place-adf_bank clock-yreka_adf``
runs from the build folder of the fifth build at 68b01df. Floorplan and power rerun because
``flow/lib/session.tcl`` is an input of every stage. When this record was written, the figures
were as follows:

- Bank placement: +65.7 ps, 17,884 cells, 53.9%.
- Bank tree: SS +57.4, FF hold +10.0 ps, 19,271 cells. Insertion built 247.1 ps against 249.0
  ps predicted.
- Bank stage-to-stage, placement to tree: PASS. 7,878 endpoints met 60 ps and the lowest
  reached +57.38 ps.
- Bank global route: SS -145.3 ps, TNS -1,805.5 ps, FF hold -1.3 ps, no overflow. After its
  second repair round the setup was +29.8 ps, and the last incremental reroute (7,711 nets)
  made the 34 violations. All of them are ``row_format`` registers on the fanout of
  ``lookup_format[0]_reg``, whose buffer ``place4361`` (30 loads, 34.0 fF) has a delay of
  477.3 ps at SS. This is the fifth build's bank miss again: its pending row gives the global
  route's last reroute as the cause.
- Top placement: +61.4 ps, 29,536 cells.

That bank global route was then routed in detail (0 router markers, 4,421 s on 5 threads,
extracted SS -109.1 ps, TNS -590.8 ps, FF hold +6.7 ps), and its ECO was stopped. Neither is
kept.

Repair after the last reroute
-----------------------------

At b8a04d0 the global-route stage repairs again while setup at SS is below its 20 ps margin or
hold at FF below 0, for up to two more rounds (``reports/global_route_rounds.rpt``). The bank's
global route, rerun with it (``make groute-adf_bank THREADS=8``, 828 s), is the same as before
to the second round and then takes one more:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - repair round 1
     - +29.8
     -
   * - repair round 2 and its reroute
     - -145.3
     - -1.3
   * - repair round 3 and its reroute
     - +28.8
     - +10.2

The stage-to-stage check up to global route (``LEVEL=adf_bank STAGE_VIEWS="place clock
global_route" tclsh scripts/stage_slack.tcl``, 3 threads) passes: placement to tree 0
endpoints (lowest +57.38 ps), tree to global route 0 endpoints (lowest +28.83 ps).

The bank and top on that global route
-------------------------------------

From the bank's new global route, ``make finish-adf_bank THREADS=12`` and ``make -j3
abstract-adf_bank THREADS=4`` gave the bank below. Its sign-off (``make signoff-adf_bank
SIGNOFF_JOBS=3``) said SIGNOFF PASS, 28 passed, with the lock compared (setup +57.6 ps, hold
+10.4 ps, cell area 3,055.66 um2). Those figures were not kept in ``runs/signoff.csv``, because
the bank is built again on the repair targets below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank stage
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - detailed route, extracted (0 markers, 2,150 s)
     - +57.8
     - +4.9
   * - ECO, full repair, 2 rounds (0 markers)
     - +57.6
     - +10.4

The top's tree (``make route-yreka_adf THREADS=11``) was built at 648.1 ps for core_clk and
650.8 ps for cfg_clk against 636 and 626 ps predicted (within the 10% check), SS +39.9 ps, FF
hold +9.9 ps. Its global route needed the third round as well: +26.8 ps after the first round,
-1.6 ps (FF hold -1.8 ps) after the second, +26.2 ps (FF hold +10.0 ps) after the third, no
overflow. The stage-to-stage check up to global route (``STAGE_VIEWS="place clock
global_route"``, 2 threads) failed at 14 endpoints from placement to the tree and passed from
the tree to global route (lowest +26.21 ps):

.. code-block:: text

   39.94 <- 68.36  u_lookup.request_error[1]_reg/D
   41.00 <- 63.13  req_valid[0]_reg/D
   41.43 <- 247.38  g_bank[3].u_bank/cfg_wdata[14]
   42.67 <- 229.33  g_bank[3].u_bank/cfg_wdata[31]
   42.83 <- 61.38  req_valid[1]_reg/D
   43.15 <- 236.19  hv_out[329]
   ...             (4 more bank 3 inputs, req_valid[2], req_valid[3], error_count[24], [26])

All 14 sit between the tree stage's 40 ps margin and the rule's 45 ps floor. The path into
``g_bank[3].u_bank/cfg_wdata[14]`` has the same cells and wire after the tree as at placement
(524 ps of data); it lost 72 ps to the built launch clock (708.3 against 636 ps) and 130 ps to
the bank's capture (its clock pin is reached 412.7 ps in, early by the bank's own insertion, and
the routed bank's view replaces the placed one). At +41.4 ps it was above the 40 ps that the
stage repairs to, so the repair left it alone. The READY registers met the rule
(``s_axi_awready_reg/D`` +57.16 ps after the tree, ``s_axi_arready_reg/D`` +67.36 ps).

Repair targets
--------------

At 4b03bc9 the tree stage repairs setup to 50 ps and the global-route stage to 30 ps: the
rule's floor for endpoints that met the stage before (60 - 15 and 40 - 15 ps) plus 5 ps. Their
hold repairs keep setup at the same figure, and the extra global-route rounds run while setup
is below 25 ps. The stage margins themselves are unchanged. A trial in a scratch worktree at
2d18fbc with these edits, on the top's placement of this build and the bank views above (4
threads, ``clock.tcl`` and ``global_route.tcl`` run directly), gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - repair to 40 and 20
     - repair to 50 and 30
   * - tree: SS setup, FF hold, cells
     - +39.9, +9.9, 33,845
     - +50.4, +9.9, 33,854
   * - global route: SS setup, FF hold
     - +26.2, +10.0 (3 rounds)
     - +34.4, +1.2 (2 rounds)
   * - placement to tree: endpoints, lowest
     - 14, +39.94
     - 0, +50.37
   * - tree to global route: endpoints, lowest
     - 0, +26.21
     - 0, +34.37

In the trial ``s_axi_awready_reg/D`` went +173.86, +52.78, +55.23 ps (placement, tree, global
route) and ``s_axi_arready_reg/D`` +152.60, +62.99, +64.81 ps. The hold guard at global route
leaves FF hold at +1.2 ps there, against +10.0 ps unguarded, so the route and ECO stages now
repair more hold. The top's detailed route on the old targets was stopped, and both levels are
built again from 4b03bc9 as the seventh build (``runs/seventh-build.rst``).
