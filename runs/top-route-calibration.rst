Top: routed bank views from the tree on, and the global route calibrated against the router
==========================================================================================

Two changes, both made before the top's detailed route of this round.

The bank's views
----------------

The top's tree, global route and detailed route read the bank's clock-stage views
(``abstract_clock``), and only its ECO stage and finish the routed bank's. The two Liberty
views of the signed-off bank (flow of 68785a2) give these clock-tree arcs on ``core_clk``, in
ps (read from ``build/adf_bank/abstract_clock/`` and ``build/adf_bank/abstract/``):

::

  corner   clock-stage views (min, max)   routed views (min, max)   midpoint moves
  SS       151.1, 280.1                   126.7, 243.4              -30.5
  TT       121.7, 234.6                    99.9, 190.7              -32.8
  FF       105.1, 209.9                    84.8, 161.6              -34.3

The top's tree balances its trunk to that midpoint (``bank_insertion`` in
``flow/yreka_adf/clock.tcl``), so a tree built on the clock-stage views clocks each bank about
30 ps early against the top's own registers once the routed views are read, which moves hold
and setup on every path across a bank edge by that much. Since the bank is signed off, every
stage of the top from the tree on now reads the routed bank's views (``Makefile``,
``flow/back_end.mk``). The top was rebuilt from the floorplan (commit 4c55d3e, 13 threads):

::

  placement   SS setup +60.6 ps, 29,391 cells (as before: placement reads the placed views)
  tree        SS setup +39.3 ps, hold SS +25.9, FF +10.0 ps; 34,077 cells (34,648 before)
              SS insertion 579.5 to 640.6 ps; bridge core_clk 356.4 / cfg_clk 357.5 ps at FF
  global      SS setup +21.2 ps, FF hold +9.7 ps, no overflow (first derating)

Markers against the global route
--------------------------------

``scripts/route_map.py`` reads a detailed router's marker report against the global route's
guides by bin of 10 x 5 um. On the first router pass of the top of deb7d51 (13,881 markers;
global route with M2 0.5, M3 0.3, M4 to M7 0.1; scratch run on 12 threads), over the 1,029 bins
that lie at least half on rows:

::

  markers per bin by the share of the layer's tracks in the guides
  M2  10-20%: 0.4   20-30%: 1.4   30-40%: 2.5   40-50%: 12.2   50-60%: 34.7   60-70%: 67.3
  M3  10-20%: 0.9   20-30%: 3.5   30-40%: 7.5   40-50%: 14.0   50-60%: 17.5   60-70%: 25.0
  M4  30-40%: 2.0   40-50%: 2.9   50-60%: 5.3   60-70%: 6.8    70-80%: 8.6
  M5  0-10%: 0.5    10-20%: 0.6   20-30%: 3.1
  M6  20-30%: 0.2   30-40%: 0.6   40-50%: 0.7   50-60%: 0.8    60-70%: 1.4
  all markers per bin by the cells' share of the bin
  0-5%: 4.7   10-15%: 11.9   20-25%: 29.3   30-35%: 61.4   40-45%: 51.0

  densest bins: (50, 170) 245 markers, cells 43%, guides M2 69% M3 62% M4 71% M6 55%
                (70, 170) 215 markers, cells 37%, guides M2 66% M3 51% M4 68% M6 59%

On M2 the router fails once the guides take 40% of its tracks, the more so where cells take
a third of the bin: the west end's middle band, where the configuration logic, the bridge and
the match-result port registers sit, carries long M2 wire through its pin access. M6 routes
nearly clean up to 70%. The global route put 56.8% of M4's derated capacity and 25.6% of M6's
to use, so the long east-west wire belongs on M6, and M2 is left to the pins.

A trial global route of the same tree-stage database (2 threads, overflow allowed, no repair)
with M2 0.65, M3 0.45, M4 0.3 and M5 to M7 0.1 had no overflow in 1 min 31 s, with 1.5% more
wire. Counted by a scratch script over the 1,020 spine bins:

::

  bins with                old setting   new setting
  M2 over 40%              145           52
  M3 over 30%              114           114
  M4 over 60%              423           28
  M6 over 60%              43            260
  derated use M2/M4/M6     56.9/56.8/25.5%   56.8/62.0/53.1%

That setting is now the top's (``flow/yreka_adf/global_route.tcl``, commit aef2bc6). Its
global-route stage on the routed bank's views: SS setup +13.4 ps, hold SS +30.5, FF +9.2 ps,
no overflow; derated use M2 56.4%, M3 24.6%, M4 61.6%, M5 14.7%, M6 53.8%, M7 0.35%.

The router on the calibrated global route
-----------------------------------------

Route stage of commit aef2bc6, 13 threads, router to its own end. Markers after each pass
(the router's own counts in the stage log):

::

  pass        0       1      2      3     4     5     6     7
  markers     11,013  1,402  1,084  314   194   172   162   160
  minutes     33.7    ~48    ~25    ~20   ~8    7.2   ~6    6.2

The first pass took 33.7 minutes where the top of deb7d51 took 51.1 minutes on 12 threads for
13,881 markers. Its markers by layer (stage log): M2 3,557, M4 2,880, M3 1,351, M6 1,187,
M5 948, and by type eolKeepOut 2,771, Recheck 2,711, Short 2,057, Metal Spacing 1,596,
CutSpcTbl 897, Rect Only 546. After the eighth pass 159 of the 160 markers were Rect Only
(M5 87, M4 66, M2 6) and one was M5 spacing; three passes had removed 12 markers. The stage
was stopped there, since the router would have gone on to its 64th pass at about 6 minutes
each, and a stopped router writes nothing, so this run left no database or marker report.

Every Rect Only marker of the first pass on the top of deb7d51 (515) lay on a net of the
trunk rule ``clock_trunk``: the core_clk and cfg_clk trunk, bank, column, bridge and delay
nets (from its ``route_drc.rpt``, read by a short script). That rule doubles width and
spacing on every layer; the kit's M2 to M7 are RECTONLY in its technology LEF, and a wire of
double width that ends in a via of default enclosure is not a rectangle. The route stage of
the top now keeps the double spacing at the layers' own width on M2 to M5 (M6 and M7 keep the
double width) and ends after the tenth pass (``flow/yreka_adf/route.tcl``).

Route stage with the trunk at the layers' own width on M2 to M5 (commit ca569d2, 14 threads,
same global route): the first pass took 32.2 minutes and left 10,074 markers, of which 3
Rect Only (all on M6), against 546 on the run before; by layer M2 3,396, M4 2,328, M3 1,301,
M6 1,175, M5 807, by type eolKeepOut 2,738, Recheck 2,703, Short 1,965, Metal Spacing 1,359.

That route stage ran to a clean end in five passes (stage log):

::

  pass        0       1      2      3     4
  markers     10,074  796    513    10    0
  minutes     32.2    53.0   21.6   12.6  1.8    detailed route 2 h 1 min on 14 threads
                                                  (a CI run on 3 threads ran beside passes 0 and 1)
  report: 0 detailed-route markers
  report: route SS setup WNS 21.9 TNS 0.0, hold WNS 28.3 TNS 0.0 ps   (extracted)
  report: route FF setup WNS 191.4 TNS 0.0, hold WNS 3.6 TNS 0.0 ps
  report: 34372 cells, 5.2% SLVT; cell area 4702.6 um2, utilization 8.6%

FF hold is 3.6 ps, under the flow's 10 ps margin; the ECO stage repairs to that margin on the
extracted database.

The ECO stage on that route
---------------------------

``make image-yreka_adf`` started the ECO stage on the route stage's database right after it
(14 threads). On the extracted database it read SS setup +21.9 ps and FF hold +3.6 ps, as the
route stage did, and put a BUFx4 beside the driver of 249 nets whose extracted slew at SS was
over 288 ps (median 446 ps, worst 1,454 ps): 226 driven by placement repeaters (``place*``), 21
by the scan-input gates (``scan_in_*_gate``) and 2 by ``wire*`` buffers, all nets that
repair_design had passed on its own wire estimate. No register clock pin needed a buffer. With
its repairs, 275 cells were new, resized or moved and their 275 nets taken out. The router's
first pass over that database then behaved like a new route of the whole top: 9,904 markers
at 80% of the pass, against 10,074 at the end of the route stage's own first pass; why it did
not keep the routed wires of the other nets, as the bank's ECO route did (704 markers after its
first pass), was not traced. The stage was stopped there, 38 minutes in, because its route
could not end within the session; it left no database.

To read sign-off's view of the routed top all the same, a scratch copy of the checkout took the
route stage's database and SPEF as its ECO stage's output and ran the finish stage and
``signoff run --only layout,timing,lvs`` on them (no ECO).

Scratch sign-off of the routed top without its ECO (``signoff run signoff/yreka_adf.toml
--only layout,timing,lvs -j 13 --out build/signoff_lt`` in that copy, not a sign-off), as far
as it had come when this record was written:

::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 215 s
  FAIL  lvs          7 of 8 items passed, 711 s
          fail pending/*: nothing fails under the pending row yreka_adf:lvs: remove the row
  PASS  grid         7 of 7 items passed, 928 s
  FAIL  macros       7 of 8 items passed, 978 s
          fail pending/*: nothing fails under the pending row yreka_adf:macros: remove the row

  PASS  power        4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst place24108/A 0.3345 ns (at most 0.32),
            place26779/Y 0.3267 ns (the same in shift)
  FAIL  slack        30 of 31 items passed
          fail pending/*: nothing fails under the pending row yreka_adf:slack: remove the row
  PASS  corners      11 of 11 items passed

The routing, ir, clocks and the other timing checks had not ended; the run was left going
when the session closed, and its report.json was not read.

Setup and hold slack are met in both modes at SS, TT and FF on this route without the ECO,
where the rebuilt top of 440b38b missed setup by 26.8 ps and hold at FF by 18.3 ps; the slack
row is off ``signoff/pending``, and the electrical row gives the 3 pins.
The lvs trace (no LVS deck on this kit: metal and vias traced to the cells' pins) and the
macros check are clean on this top, where the rebuilt top of 440b38b had 595 shorts and a
placed bank's LEF; both rows are off ``signoff/pending``.
