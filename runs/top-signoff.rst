Top: first whole sign-off run
=============================

``signoff run signoff/yreka_adf.toml -j 8 --record`` at commit 587fa3b, on the top routed with
one router pass on the bank's clock-stage views (global route cf4d820, detailed route ade57c3,
finish 3f8fb5d) and the bank of flow 0aea5c4, 2 h 9 min. Verdict and failing checks, from
``build/signoff/yreka_adf/report.json``:

::

  SIGNOFF FAIL yreka_adf (not signed off): 21 passed; failed: routing, ir, drc, levels;
    open: macros, lvs, slack, electrical
  FAIL  routing      4 of 45 items passed    10,220 router violations
  FAIL  ir           0 of 2 items passed     VDD 8.79% (61.5 mV at place28179, 167.3, 105.6 um)
                                             VSS 10.46% (73.2 mV at place28078, 181.5, 203.6 um)
  FAIL  drc          2 of 25 items passed    3,191 violations on 317 of 1,581 windows
                                             (306,687 more in rules that stock blocks break too)
  FAIL  levels       0 of 1 items passed     the bank's own run says FAIL
  OPEN  lvs          1 of 3 items passed     adf_bank not drawn as in its own GDS, not traced
  OPEN  macros       6 of 7 items passed     LEF laid out with differs from the routed bank's
  OPEN  slack        27 of 30 items passed   setup func SS -23.5 ps (2 endpoints),
                                             hold FF -17.6 ps (58 endpoints, both modes)
  OPEN  electrical   8 of 13 items passed    4 pins over 0.32 ns slew at SS,
                                             4 scan-port gates over 92.16 fF in shift
  PASS  clocks (port skew 29.6 ps, sink slew 37.8 ps), sdc, constrained, exceptions, corners,
        parasitics, placement, power, grid, crossings, equiv, rtl, structure, gatesim (24/24),
        bench, coverage, mutants, design, size, lock, goals

Figures (``report.json``):

::

  setup slack   func SS -23.5  TT +128.4  FF +169.6 ps; shift SS +4.11 ns and more
  hold slack    func SS +12.1  TT +3.8    FF -17.6 ps; shift the same
  clock         latency 582.5 ps at SS, skew 56.9 ps, port skew 29.6 ps
  power         291.9 mW at TT on the workload (banks 250.4, clock 6.5, leakage 0.06)
  cells         34,231 placed at the top; 139,870 over all levels
  wire          1,472,708 um, 417,314 vias

The drop
--------

The voltage files of the ir check (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) were read
by a short script: the average drop is 0.96 mV, and every node over 1.8% lies on one row of
the spine, VDD's at y 100 to 110 um (2,088 nodes) and VSS's at y 200 to 210 um (2,562). A
script on ``3_power.odb`` then showed why: the spine's M5 straps run from y 106.08 to 203.33 um,
between its outermost M6 straps, while the outermost rails lie at 105.57 um (VDD, along the
south banks) and 203.58 um (VSS, along the north banks), so those two rails had no via to M5
along their whole 507 um. The top's rows now stop two rows further from the banks' spine edges
(``row_halo`` in ``flow/yreka_adf/setup.tcl``); on the new grid the outermost rails are VDD at
106.11 um and VSS at 203.04 um, and each has a via stack to M5 at every strap (checked on the
power stage's database of that change, not yet through a routed top).

The lvs stop
------------

The platform's GDS merge reads every GDS that it is given into one layout and adds the shapes
of cells of one name together. In the top's GDS each standard cell that the bank uses had its
shapes twice (AND2x2_ASAP7_75t_R 158 against the library's 79, 93 cells in all), and ten via
cells were twice too, one of them (VIA_VIA56_2_2_66_58) with the two levels' different
enclosures. The finish stage now redraws every standard cell from the library's GDS and gives
each level's via cells the level's name as a prefix (``flow/stages/gds_cells.py``). Applied by
hand to copies of both GDS files, with the top streamed again from its own DEF, a script that
compares the bank cell of the two files found no difference in any child cell or layer. A
``signoff run --only lvs`` on those copies, in a scratch folder, then traced the top: 6 of 7
items pass, and ``shorts`` fails:

::

  fail shorts: 610 shorts: hv_in[658] to net35773, VDD to VSS to _00000_ to _00014_,
    hv_out[644] to net26723, hv_out[648] to net26677 to net26726, _07059_ to op_data[203]
    and 605 more

The top's router left 14,331 markers after its one pass, and these shorts were not yet traced
to them one by one.

The top rebuilt
---------------

With the changes above (rows clear of the unconnected rails; tree, routing and finish on the
routed bank's views of the flow of ee1d1df; repair_design 20% below the slew and capacitance
limits at global route; the flow's 10 ps hold margin), the top was built again from its
floorplan in a build folder of its own (8 threads). From the stage reports:

::

  place          29,422 cells, SS setup +57.2 ps
  clock          64 gates balanced (offset -14.1 ps mean before, -2.5 after), 34,581 cells,
                 SS setup +39.5, FF hold +10.0 ps, register skew 29.1 ps at FF
  global route   SS setup +18.2, SS hold +27.9, FF hold +2.0 ps, no overflow
  route          one pass, 57.3 min, 13,630 markers (14,331 on the first build)
                 extracted: SS setup -26.8 ps (TNS -26.8), FF hold -18.3 ps (TNS -880.2)
                 35,400 cells, 5.1% SLVT

A trial of a 30 ps hold margin at global route found 6,981 of the 10,888 endpoints under it and
was stopped before its buffers went in. So the configuration bridge's hold at FF still falls by
about 20 ps from global route to extraction; its two clock trees are matched at SS and stand
102 ps apart at FF (297 and 399 ps on the first build), which is to be fixed in the tree. The
rebuilt top's whole sign-off run had not been made when this was written.
