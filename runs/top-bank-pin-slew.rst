Top: slew into the banks, and flat timing across their edges
============================================================

What the top's ECO found
------------------------

The first try of the top's ECO stage on the routed top of ca569d2 (runs/top-route-calibration.rst)
gave 249 nets a buffer because their loads read over 288 ps of extracted slew at SS, 21 of them
from a scan-input gate (``scan_in_N_gate``), with up to 1,454 ps, while the scratch sign-off of
the same routing found 3 pins over 0.32 ns. A session that opened the route stage's database
and SPEF as the ECO does (SS and FF loaded) read the same figures before anything was changed:
488 input pins over 288 ps and 405 over 320 ps, the worst ``g_bank[3].u_bank/scan_in[2]`` at
1,453.9 ps, driven by ``scan_in_14_gate/Y`` at 167.6 ps. The net's SPEF has one 5,225 ohm
segment and 118.6 fF (96 fF of it coupling), so the slew is the top's own wire. Nearly every
pin over the limit is a bank's input pin.

Flat, the same pins are the bank's buffers behind its inputs. A flat sta session of both
levels' final netlists and parasitics in shift mode at SS (routed top of ca569d2, bank of
68785a2, each bank's SPEF read with ``-path``) listed 408 pins over their limit with
``report_check_types -max_slew -violators``: 376 hold buffers, 16 scan-input buffers and 13
input buffers inside the banks (``g_bank[3].u_bank/scan_in_2_buffer/A`` at 1,454.3 ps the worst),
and 3 of the top's own pins, the 3 that sign-off found (``place24108/A`` at 334.6 ps).

The cause is the bank's view. ``write_timing_model`` gives the view's pins no
``max_transition``, so neither the top's repair (placement, global route) nor sign-off's
electrical check at the top, which times the bank by that view, had a limit at a bank's pin,
and the bank's own run drives every input with a BUFx2 at the pin. Buffering beside the driver,
as the ECO did, does nothing for a net whose slew is its wire.

Fix: ``flow/stages/abstract.tcl`` adds ``max_transition`` to every pin of the view, the
``default_max_transition`` of the kit's buffer library of the corner (320 ps), in all three
sets of the bank's views and in the top's own (763 pins in each bank view). The top was built
again from its floorplan on those views (``make image-yreka_adf THREADS=14``):

::

  stage        before (ca569d2)                      now
  placement    SS +60.6 ps, 29,391 cells             SS +60.8 ps, 29,703 cells
  tree         SS +39.3 ps, FF hold +10.0 ps         SS +32.2 ps; FF skew 44.9 ps
  global       SS +13.4 ps, FF hold +9.2 ps          SS +23.3 ps, FF hold +6.3 ps, no overflow
               M2 56.4%, M4 61.6%, M6 53.8%          M2 55.7%, M4 61.6%, M6 54.2%

Placement's first repair_design found 4,073 slew violations and inserted 9,078 buffers in
4,074 nets. The route stage then ran to its own end:

::

  route      markers after each pass: 8,816, 795, 594, 52, 4, 4, 0
             (31.9, 45.6, 21.0, 11.5, 8.4, 0.0, 0.4 min; 1 h 59 min on 14 threads)
             extracted SS setup +24.7 ps, FF hold -2.1 ps (1 endpoint, a header-vector scan
             hop); 34,171 cells, 8.6% utilization, 5.3% SLVT
  ECO start  0 nets over 288 ps of extracted slew (249 on ca569d2), 0 clock pins to rescue;
             repair_design buffered 16 nets and hold repair put in 43 buffers (42 endpoints
             under 10 ps at FF), 59 cells in all (275 on ca569d2)

(ca569d2: 10,074, 796, 513, 10, 0 markers, 2 h 1 min; SS +21.9, FF hold +3.6 ps.)

Flat timing across the bank edges
---------------------------------

``scripts/flat_timing_session.tcl`` read the top's SPEF, each bank's with ``-path``, the SDC,
and then the top's SPEF again for the SDC's output loads. sta joins a net that crosses a
bank's edge from both files; the second read of the top's file alone left every such net with
neither file's wire. Read in three orders, at FF on the routed top of ca569d2 (one sta session
each):

::

  order                            output616/Y   _15014_/A   scan_in_2_buffer/A   clkbuf_0_core_clk/A
  top, banks                        30.8 ps       38.3 ps     1,348.9 ps            23.5 ps
  top, banks, SDC, top              5.0           5.0           22.7                 7.0
  top, banks, SDC, top, banks      30.8          38.3         1,348.9               23.5

(``g_bank[7].u_bank/output616`` drives ``xb_data[434]`` out of bank 7 into ``_15014_``, an OR3
of the merge; ``clkbuf_0_core_clk`` is bank 7's first clock buffer.) So every flat figure of
earlier runs left out the wire of each net across a bank edge. On that path at FF in func mode
the flat session (second order) gave -7.58 ps of hold, and the top timed with the bank's view
+30.0 ps: the view's clock-to-output of ``xb_data[434]`` is 154.0 ps, and the flat path from
the bank's clock pin to ``output616/Y`` 130.8 ps with 0.4 fF on that net, where the view's
arc drives 9.3 fF. The session now reads each bank's SPEF again after the top's.

The session also counts the pins over their own slew limit (``report_check_types -max_slew
-violators``, each line parsed, the count checked against sta's own), and
``scripts/flat_timing.tcl`` fails on any at SS or FF. Sign-off's electrical check reads the
banks through their views, so a slow wire into a bank shows only there.

``scripts/flat_timing.tcl`` with both changes, on the routed top of ca569d2 without its ECO
(the route stage's database finished in a scratch copy of the checkout) and the bank of
68785a2, four threads, 35 minutes (``flat_timing.rpt``, in ps):

::

  session   setup WNS  setup TNS  hold WNS  setup in  setup out  hold in  hold out  slew pins  worst
  func_SS     -44.57    -149.63     28.33    -44.57     46.12    154.57    43.29      408     1454.31
  func_TT     143.43       0.00     15.21    164.09    264.24     98.80    25.04      328     1385.75
  func_FF     195.18       0.00      3.63    273.02    376.73     63.32    13.15      296     1351.51
  shift_SS   3886.68       0.00     28.33   3886.68   4013.97    105.32    43.29      408     1454.31
  shift_TT   4082.67       0.00     14.53   4082.67   4234.27     61.90    25.04      328     1385.75
  shift_FF   4195.30       0.00      1.85   4195.30   4365.15     35.33    13.15      296     1351.51

  flat_timing: FAIL, slew over the limit at 408 pins in func_SS (worst 1454.31 ps), setup
  -44.57 ps in func_SS, slew over the limit at 296 pins in func_FF (worst 1351.51 ps), slew over
  the limit at 408 pins in shift_SS (worst 1454.31 ps), slew over the limit at 296 pins in
  shift_FF (worst 1351.51 ps)

With every edge net joined, hold is met in every session (+1.85 ps the worst, shift at FF), and
the -7.58 ps of hold at FF out of bank 7 that the earlier read gave on this top is gone: it came
from the missing wire on the nets out of the banks. (The first build's flat hold misses,
-17.96 ps at FF, lay inside the top, runs/flat-timing.rst, so that read did not make them;
every flat figure of that record still left out the edge nets' wire.) Setup into the banks
misses at SS by 44.57 ps (``g_bank[3].u_bank/u_config.cfg_wdata_q[25]_reg/D``), behind an input
that the top drives slowly: the view's input checks are scalar, so a slow slew at a bank's pin
costs nothing there, and the bank's own run drove that pin with a BUFx2. The slew limit on the
views' pins is the fix for both; the top built on them is measured in the next section.

Project checks on the route stage of the rebuilt top
----------------------------------------------------

``make stage-slack-yreka_adf`` (THREADS=2): 2 endpoints lose more than 15 ps, both from
placement to the tree (``u_lookup.request_error[1]_reg/D`` 69.95 to 32.16 ps,
``error_count[16]_reg/D`` 88.98 to 44.71 ps); none from the tree to global route or from global
route to extraction (13 on ca569d2). ``scripts/correlation.tcl`` on ``6_route.odb`` and its
SPEF: capacitance +10.53% on M2, +5.01% M3, +7.87% M4, -9.61% M5, -6.33% M6, -3.58% M7; 72.4% of
the 12,060 nets over 50 um within 10% of their extracted delay on the global-route estimate
(70.8% on the placement estimate). Both fail, as on ca569d2.
