Runs
====

Each row is a run of the flow that decided something. Slack is at SS (0.63 V, 100 C) with
5% OCV and 27 ps of setup uncertainty, against ideal clocks, in ps. Placement and clock-tree
figures use placement wire estimates, and global-route figures the global route's parasitics.
Hold is given at its worst corner. The routed rows give the route stage's extracted figures.

The top's global and detailed routes were made before commit 4cc0a93 moved its layer derating
from ``flow/yreka_adf/route.tcl`` into ``flow/yreka_adf/global_route.tcl``, without changing a
setting. Their stamps were renewed by hand for the new inputs instead of routing again for 90
minutes; a clean build routes the top again with the same settings.

The bank's route stage of the flow of 68785a2 was started by a make that had read
``flow/back_end.mk`` from before commit deb7d51 added ``flow/stages/route_markers.tcl`` to the
stage's inputs, though the stage ran that commit's scripts. A later make found the stamp
different and started the stage again; it was stopped at once (its log replaced the first
run's), and the stamp was renewed by hand for the committed inputs (runs/bank-gate-twins.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 8 8 8 10 8 18

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - bank, RTL without the bank number register (`bank-place-bank-id`_)
     - adf_bank
     - placement
     - -86.0
     - -2,067
     - not run
     - not run
     - not run
     - 121.00 x 98.00 um
   * - bank, bank number registered, scan_en timed as an input (`bank-place-bank-id`_)
     - adf_bank
     - placement
     - +60.3
     - 0
     - not run
     - not run
     - not run
     - 120.96 x 99.36 um, 53.3%
   * - bank, commit b4405f2, scan_en held by case analysis
     - adf_bank
     - placement
     - +57.3
     - 0
     - not run
     - not run
     - not run
     - 120.96 x 99.36 um, 53.0%
   * - top, before commit dfd40d7 (`top-global-route-config-answers`_)
     - yreka_adf
     - trial global route
     - -101.4
     - -1,540
     - not run
     - 0
     - not run
     - 509.76 x 309.15 um
   * - top, commit dfd40d7, answers registered (`top-global-route-config-answers`_)
     - yreka_adf
     - trial global route
     - -118.5
     - -234.9
     - not run
     - 0
     - not run
     - 509.76 x 309.15 um
   * - top, commit 699003f, bus registered too
     - yreka_adf
     - placement
     - +60.3
     - 0
     - not run
     - not run
     - not run
     - 509.76 x 309.15 um
   * - top, commit 699003f, bus registered too (`top-global-route-config-answers`_)
     - yreka_adf
     - trial global route
     - -38.8
     - -146.0
     - not run
     - 0
     - not run
     - 509.76 x 309.15 um

   * - bank, clock stage on commit b4405f2 (`bank-clock-and-trial-route`_)
     - adf_bank
     - clock tree
     - +43.1
     - 0
     - +6.9 at FF
     - not run
     - not run
     - 61.5%
   * - bank, same, first route (`bank-clock-and-trial-route`_)
     - adf_bank
     - global route, detailed route stopped
     - +22.6
     - 0
     - +9.9 at FF
     - 0
     - stopped at 10,826 in pass 1
     - 61.5%

   * - bank, chains stitched by location (`bank-scan-and-sram-clock`_)
     - adf_bank
     - clock tree
     - +42.6
     - 0
     - -14.3 at FF
     - not run
     - not run
     - 64.5%
   * - bank, SRAM clock buffers of their own (`bank-scan-and-sram-clock`_)
     - adf_bank
     - clock tree
     - +41.8
     - 0
     - +4.9 at FF
     - not run
     - not run
     - 62.8%
   * - bank, commit c9a28d4, delay cells for hold (`bank-route-density`_)
     - adf_bank
     - first detailed-route pass
     - -6.1 at global route
     - -6.1
     - -6.9 at FF
     - 0
     - 16,877 after pass 1
     - 62.4%
   * - bank, commit e669a7e, chains regrouped, obstruction-aware tree (`bank-route-density`_)
     - adf_bank
     - first detailed-route pass
     - -51.1 at global route
     - -378.2
     - -80.2 at FF
     - 0
     - 21,370 after pass 1
     - 60.8% after the tree
   * - top, scan ports not gated (`top-scan-ports`_)
     - yreka_adf
     - placement
     - -155.6
     - -999.3
     - not run
     - not run
     - not run
     - 8.0%
   * - top, scan ports gated, commit e669a7e (`top-scan-ports`_)
     - yreka_adf
     - placement
     - +57.6
     - 0
     - not run
     - not run
     - not run
     - 8.0%
   * - top, trunk and taps on a trial copy (`top-clock-tree`_)
     - yreka_adf
     - clock tree
     - +40.5
     - 0
     - +7.8 at FF
     - not run
     - not run
     - 9.0%
   * - top, commit e669a7e, on the bank's clock-stage views
     - yreka_adf
     - clock tree, global route
     - +39.7
     - 0
     - +9.9 at FF
     - 62,556 with the bank's derating
     - not run
     - 8.9%
   * - bank, commit 78645f1, buffers behind clock gates as BUFx4 (`bank-route-density`_)
     - adf_bank
     - clock tree
     - +40.5
     - 0
     - +9.5 at FF
     - not run
     - not run
     - 57.7%
   * - bank, commit ca32b3b, read word select registered (`bank-route-density`_)
     - adf_bank
     - global route, three router passes (database lost)
     - -55.8
     - -225.9
     - -29.9 at FF
     - 0
     - 6,473 router markers
     - 62.9% after repair
   * - top, merge as column chain, commit cf4d820 (`top-merge-chain`_)
     - yreka_adf
     - global route, one router pass (stopped in the second)
     - +20.6
     - 0
     - -1.6 at FF
     - 0
     - 14,331 router markers after the first pass
     - 8.3% after the tree
   * - bank, commit 0aea5c4, clock nets split on the global route (`bank-clock-skew-at-global-route`_)
     - adf_bank
     - global route
     - +21.3
     - 0
     - +5.9 at FF
     - 0
     - not run
     - 3,434 hold cells (4,823 before)
   * - bank, flow of 0aea5c4, two router passes, finish, sign-off at 3f8fb5d (`bank-route-density`_, `bank-signoff`_)
     - adf_bank
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - +20.9 (all sign-off slack items pass)
     - 0
     - -3.5 at FF in the route stage; sign-off hold passes
     - 0
     - 5,829 router markers; drc fails 10 of 13 rule groups, lvs 303 shorts
     - 61.1% after routing
   * - top, global route of cf4d820, one router pass (route stage of ade57c3), finish at 3f8fb5d (`flat-timing`_)
     - yreka_adf
     - GDS on the bank's clock-stage views; its whole sign-off run is the next row
     - -36.0 extracted
     - -78.6
     - -17.6 at FF
     - 0
     - 14,331 router markers
     - 8.4%
   * - top, the same database, whole sign-off run at 587fa3b (`top-signoff`_)
     - yreka_adf
     - whole sign-off run (SIGNOFF FAIL)
     - -23.5 with the routed bank's views
     - -29
     - -17.6 at FF
     - 0
     - 10,220 router violations; drc 3,191 on 317 windows; IR drop 8.8% VDD, 10.5% VSS
     - 8.4%
   * - bank, commit ee1d1df, clock gates at the registers' mean arrival (`bank-clock-gates`_)
     - adf_bank
     - clock tree, global route, two router passes, finish
     - +47.6 extracted
     - 0
     - +5.7 at FF extracted
     - 0
     - 6,356 router markers
     - 60.3% after routing, 2,398 hold cells
   * - top rebuilt on the routed bank's views, rows clear of the unconnected rails, commit a9e8cb7 and later (`top-signoff`_)
     - yreka_adf
     - clock tree, global route, one router pass
     - -26.8 extracted (+18.2 at global route)
     - -26.8
     - -18.3 at FF extracted (TNS -880.2; +2.0 at global route)
     - 0
     - 13,630 router markers
     - 8.8%, 35,400 cells
   * - top, pins on clear tracks, placement density 0.35, cfg_clk on the trunk's route, worktree on 8a42ced (`top-pin-fields`_, `top-bridge-clock`_)
     - yreka_adf
     - clock tree, global route, router pass stopped at 50%
     - +18.8 at global route (+62.5 placed)
     - 0
     - -2.1 at FF at global route (3 header vector endpoints)
     - 0
     - 10,247 router violations at 50% of the pass (9,160 before)
     - 8.4% after the tree, 33,320 cells
   * - bank, the same with placement padding in the configuration rows (`bank-clock-gates`_)
     - adf_bank
     - global route (trial, dropped)
     - -276.8
     - -5,097.6
     - -25.8 at FF
     - 0
     - not run
     - 57.8% after the tree

   * - bank, byte gates on leaf buffers of their own, layer RC fitted to extraction, M2/M3 derated 0.5/0.35 (`bank-gate-leaves`_), flow of b274ca4
     - adf_bank
     - whole sign-off run (SIGNOFF FAIL: slack, ir, clocks, electrical)
     - +66.5 extracted (+58.6 at global route)
     - 0
     - -8.7 at FF on 2 endpoints (-43.3 at global route, -31.0 routed before the ECO)
     - 0
     - 0 router markers, drc and lvs clean
     - 58.1%, 20,211 cells
   * - top on the bank of b274ca4, pins on clear tracks, density 0.35, cfg_clk on the trunk's route, M7 at 5.4 um (`top-pin-fields`_, `top-bridge-clock`_)
     - yreka_adf
     - global route; detailed route running
     - +18.3 at global route (+39.9 after the tree, +60.6 placed)
     - 0
     - +9.1 at FF at global route
     - 0
     - 8,183 router violations at 40% of the first pass
     - 8.5% after the tree, 33,861 cells
   * - bank, the same with each wide byte-gate net split in two (`bank-gate-leaves`_, trial)
     - adf_bank
     - global route (trial, dropped)
     - -5.6
     - -17.3
     - -25.4 at FF, 1,836 hold cells on output ports
     - 0
     - not run
     - 57.1% after the tree

   * - bank, twin byte gates, cluster buffers halfway and 3 um apart, M5 straps at 2.16 um, ECO slew and clock-pin rescue (`bank-gate-twins`_), flow of 68785a2
     - adf_bank
     - whole sign-off run (verdict in the README)
     - +37.9 extracted after the ECO (-56.1 routed, -81.7 at global route, +35.3 after the tree)
     - 0
     - +10.3 at FF (+7.2 routed, +8.3 at global route)
     - 0
     - 0 router markers (8 passes, 50.5 min; ECO 29.1 min)
     - 58.7%, 19,905 cells
   * - top on the bank's clock-stage views of deb7d51, router to its own end (`bank-gate-twins`_ for the bank)
     - yreka_adf
     - detailed route, stopped in the second pass
     - +18.5 at global route (+40.6 after the tree, +60.6 placed)
     - 0
     - +8.8 at FF at global route
     - 0
     - 13,881 router violations after the first pass (77.9 min on 6 threads); 10,556 at 30% of the second, 40 min in
     - 8.6% after the tree, 34,648 cells
   * - top on the routed bank's views and the calibrated global route (`top-route-calibration`_), commit aef2bc6
     - yreka_adf
     - detailed route, stopped after the eighth pass
     - +13.4 at global route (+39.3 after the tree, +60.6 placed)
     - 0
     - +9.2 at FF at global route (+10.0 after the tree)
     - 0
     - 11,013 router markers after the first pass (33.7 min on 13 threads), 160 after the eighth (2 h 35 min), 159 of them Rect Only on the trunk's wide wires
     - 8.5% after the tree, 34,077 cells
   * - top as above, trunk rule at the layers' own width on M2 to M5 and ten passes at most (`top-route-calibration`_), commit ca569d2
     - yreka_adf
     - detailed route, to the router's own end
     - +21.9 extracted (+13.4 at global route)
     - 0
     - +3.6 at FF extracted
     - 0
     - 0 router markers (5 passes: 10,074, 796, 513, 10, 0; 2 h 1 min on 14 threads)
     - 8.6%, 34,372 cells
   * - top rebuilt on bank views with a 320 ps slew limit at every pin (`top-bank-pin-slew`_), commit 43b525c
     - yreka_adf
     - detailed route, to the router's own end
     - +24.7 extracted (+23.3 at global route, +32.2 after the tree, +60.8 placed)
     - 0
     - -2.1 at FF extracted, 1 endpoint (+6.3 at global route)
     - 0
     - 0 router markers (7 passes: 8,816, 795, 594, 52, 4, 4, 0; 1 h 59 min on 14 threads)
     - 8.6%, 34,171 cells

   * - bank on the flow of 1078db9, ECO again on 46dc15c (`third-build`_)
     - adf_bank
     - signed off (46dc15c)
     - +35.4 after the ECO (+35.8 routed, +14.2 at global route, +35.3 after the tree, +65.8 placed)
     - 0
     - +10.3 at FF after the second ECO round (+4.7 after the first, -4.3 routed)
     - 0
     - 0 router markers (8 passes, 28.3 min on 8 threads; ECO rounds 17.3 and 15.9 min on 4)
     - 58.5%, 19,809 cells
   * - top on bank 1078db9 (`third-build`_)
     - yreka_adf
     - ECO, crashed in its second round
     - -7.2 routed, +3.95 after the first ECO round (+11.8 at global route, +22.1 after the tree, +57.4 placed)
     - -7.2 routed
     - -10.8 at FF routed, +8.55 after the first ECO round
     - 0
     - 0 router markers (5 passes: 9,239, 933, 568, 28, 0; 77.1 min on 10 threads); ECO route of 198 nets clean in 78.8 min
     - 8.8%, 35,730 cells routed

   * - bank on the flow of 8759445, ECO on 3161e41, in the checkout (`fourth-build`_)
     - adf_bank
     - signed off (whole run in the checkout, lock compared)
     - +79.6 after the ECO (+69.2 routed, +2.0 at global route, +72.6 after the tree, +70.7 placed)
     - 0
     - +10.2 at FF after the ECO (-65.8 routed, -109.5 at global route)
     - 0
     - 0 router markers (8 passes, 23.0 min on 8 threads); ECO route of 34 nets 13.6 min on 8 (603 in-session router markers that the database does not hold; sign-off's routing check passes)
     - 58.0%, 19,497 cells
   * - top on that bank (`fourth-build`_)
     - yreka_adf
     - signed off (whole run in the checkout, lock compared; flat timing passes)
     - +14.9 after the ECO, +16.2 at sign-off (+16.1 routed, +23.3 at global route, +38.7 after the tree, +60.5 placed)
     - 0
     - +6.0 at FF after the ECO and at sign-off (+6.0 routed, +8.4 at global route)
     - 0
     - 0 router markers (5 passes: 8,872, 810, 525, 14, 0; 81.6 min on 10 threads); ECO route of 142 nets ended at 681 router markers in 118.5 min, none found by sign-off's routing and drc checks
     - 8.8%, 35,134 cells after the ECO
   * - bank, RTL of 783516f, from an empty build folder (`fifth-build`_)
     - adf_bank
     - signed off (whole run in the checkout, lock compared); every figure equal to the fourth build's
     - +79.6 after the ECO (+69.2 routed, +2.0 at global route, +72.6 after the tree, +70.7 placed)
     - 0
     - +10.2 at FF after the ECO (-65.8 routed, -109.5 at global route)
     - 0
     - 0 router markers (8 passes, 45.7 min for the stage on 8 threads); ECO as on the fourth build (603 in-session router markers; sign-off's routing check passes)
     - 58.0%, 19,497 cells
   * - top on that bank, RTL of 783516f (`fifth-build`_)
     - yreka_adf
     - signed off (whole run in the checkout, lock compared; flat timing passes); ECO and sign-off in a second session
     - +18.0 after the ECO, +20.1 at sign-off (+9.9 routed, +18.4 at global route, +21.5 after the tree, +62.9 placed)
     - 0
     - +9.9 at FF after the ECO, +9.8 at sign-off (+4.0 routed, +3.8 at global route)
     - 0
     - 0 router markers (9 passes: 9,331, 946, 586, 45, 6, 5, 5, 1, 0; 159.8 min for the stage on 10 threads); ECO route of 81 nets clean after 5 passes (2,543, 748, 737, 7, 0; 112.4 min on 10 threads)
     - 8.7%, 34,372 cells after the ECO
   * - top, flow of 68b01df, trial on the fifth build's bank views and ``3_power.odb`` (`sixth-build`_)
     - yreka_adf
     - global route
     - +22.5 at global route (+40.2 after the tree, +60.3 placed)
     - 0
     - +4.6 at FF at global route (+9.9 after the tree)
     - 0
     - not run
     - 8.5% after the tree, 33,922 cells
   * - bank, flow of 68b01df (`sixth-build`_)
     - adf_bank
     - global route (its route, 0 markers, -109.1 extracted, and a stopped ECO not kept)
     - -145.3 at global route, 34 endpoints behind one rerouted buffer (+57.4 after the tree, +65.7 placed)
     - -1,805.5
     - -1.3 at FF at global route (+10.0 after the tree)
     - 0
     - not yet
     - 53.9% placed, 19,271 cells after the tree
   * - bank, flow of b8a04d0, a third global-route repair round (`sixth-build`_)
     - adf_bank
     - ECO and sign-off, SIGNOFF PASS 28 passed (not recorded)
     - +57.6 after the ECO (+28.8 at global route, +57.8 extracted)
     - 0
     - +10.4 at FF after the ECO (+10.2 at global route)
     - 0
     - 0 markers
     - 59.1% routed, 20,129 cells after the ECO
   * - top on that bank, flow of b8a04d0 (`sixth-build`_)
     - yreka_adf
     - global route (route stopped); 14 endpoints from placement to the tree
     - +26.2 at global route after 3 rounds (+39.9 after the tree)
     - 0
     - +10.0 at FF at global route (+9.9 after the tree)
     - 0
     - not run
     - 8.5% after the tree, 33,845 cells
   * - top, trial of the repair targets of 4b03bc9 on the same placement and bank (`sixth-build`_)
     - yreka_adf
     - global route; stage-to-stage 0 and 0 endpoints
     - +34.4 at global route (+50.4 after the tree)
     - 0
     - +1.2 at FF at global route (+9.9 after the tree)
     - 0
     - not run
     - 33,854 cells after the tree
   * - bank, flow of 4b03bc9, seventh build (`seventh-build`_)
     - adf_bank
     - ECO, finish and views; stage-to-stage passes; SIGNOFF PASS 28 passed (not in runs/signoff.csv until the top is signed off on it)
     - +64.5 after the ECO (+49.5 at global route, +64.7 extracted)
     - 0
     - +10.1 at FF after the ECO (+6.7 extracted)
     - 0
     - 0 markers
     - 58.8% routed, 19,976 cells routed
   * - top, flow of 4b03bc9, seventh build (`seventh-build`_)
     - yreka_adf
     - ECO and finish; stage-to-stage 0, 0 and 2 endpoints (global route to extraction: bank 3 cfg_wdata[29] and [15])
     - +10.4 after the ECO (-16.3 extracted, +30.0 at global route after 2 rounds, +50.5 after the tree, +61.4 placed)
     - 0 after the ECO (-22.9 extracted)
     - +9.2 at FF after the ECO (-4.4 extracted, +3.3 at global route, +9.9 after the tree)
     - 0
     - 0 markers (route 8,404 after the first pass, 0 after the fifth, 6,916 s on 12 threads; ECO 125 nets, 0 after the fifth pass, 5,746 s on 11 threads)
     - 8.7% routed, 34,761 cells routed, 34,881 after the ECO

.. _top-route-calibration: top-route-calibration.rst
.. _top-bank-pin-slew: top-bank-pin-slew.rst
.. _bank-place-bank-id: bank-place-bank-id.rst
.. _bank-clock-and-trial-route: bank-clock-and-trial-route.rst
.. _top-global-route-config-answers: top-global-route-config-answers.rst
.. _bank-scan-and-sram-clock: bank-scan-and-sram-clock.rst
.. _bank-route-density: bank-route-density.rst
.. _top-scan-ports: top-scan-ports.rst
.. _top-clock-tree: top-clock-tree.rst
.. _top-merge-chain: top-merge-chain.rst
.. _bank-clock-skew-at-global-route: bank-clock-skew-at-global-route.rst
.. _bank-signoff: bank-signoff.rst
.. _flat-timing: flat-timing.rst
.. _bank-clock-gates: bank-clock-gates.rst
.. _top-signoff: top-signoff.rst
.. _top-pin-fields: top-pin-fields.rst
.. _top-bridge-clock: top-bridge-clock.rst
.. _bank-gate-leaves: bank-gate-leaves.rst
.. _bank-gate-twins: bank-gate-twins.rst
.. _third-build: third-build.rst
.. _fourth-build: fourth-build.rst
.. _fifth-build: fifth-build.rst
.. _sixth-build: sixth-build.rst
.. _seventh-build: seventh-build.rst
