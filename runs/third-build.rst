Third build: the ECO's second round, the bank's clock-slew rescue, and views without derates
============================================================================================

``build/`` survived from the second rebuild (``runs/second-rebuild.rst``), so this build reran
only the stages whose inputs changed. Commands, in this order:

::

  make abstract-adf_bank THREADS=8 (ECO 6)       bank on the flow of 1078db9: power to views
  make place-yreka_adf THREADS=6                  top, floorplan to placement, on the bank's
                                                  placed views
  make image-yreka_adf THREADS=10                 top, tree to finish (ECO on the flow of 46dc15c)
  make abstract-adf_bank THREADS=4                bank ECO to views on the flow of 46dc15c, in a
                                                  worktree of that commit with its own build/

The flow of 1078db9 takes out the bank's SRAM-grid vias beside SRAM 1's pin column (the cause of
the top's 18 M4.S.2 markers) and writes the bank's views with input checks as tables over the
input transition. Commit 46dc15c changes only the ECO stage (below).

Bank on the flow of 1078db9
---------------------------

::

  stage         figure                                   this build (1078db9)   second rebuild (89db931)
  power         SRAM-grid vias taken out at pin columns  110 (SRAM 1, VSS)       -
  placement     SS setup WNS, cells                      +65.8, 17,857           the same
  tree          SS setup, FF hold, cells                 +35.3, +8.6, 19,155     +35.3, -, 19,155
  global route  SS setup, FF hold                        +14.2, -6.1             +20.4, +7.9
  route         markers after each pass                  15,562 3,670 191 2 1 1 0 (8 passes)
                minutes on 8 threads                     28.3                    20.5
                extracted SS setup, FF hold, cells       +35.8, -4.3, 19,759     +25.4, +4.9, 19,871
  ECO           SS setup, FF hold, cells                 +35.4, +4.7, 19,803     +29.0, +10.0, 19,892

``make signoff-adf_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``: SIGNOFF FAIL, 27 passed,
clocks failed: ``slew/func/TT: 60.345 ps (at most 60), stage_data[95]_reg/CLK; 1 of 3272 pins
over`` (and the same in shift). Every other check passed, drc among them; hold 4.92 ps. Its
figures were not kept in ``runs/signoff.csv``.

Two causes, both in the ECO stage:

- Clock slew. The ECO gives a register clock pin its own clock buffer when its SS slew is over
  a threshold. The threshold was 1.1 times 1.2 times the 60 ps TT limit (79.2 ps), on the
  assumption that SS reads 1.2 times TT. A scratch session of this bank at each corner read the
  slowest pins at 1.21 to 1.24 times their TT slew (``stage_data[95]_reg/CLK`` 73.15 ps at SS,
  60.54 ps at TT; ``format_map[1199]_reg/CLK`` 67.43 and 55.14; ``format_map[1193]_reg/CLK``
  65.45 and 52.82), so a pin over the TT limit passed under the threshold. The threshold is now
  0.95 times 1.2 times the limit, 68.4 ps at SS.
- Hold under the bank's 10 ps guard. ``row_format[85]_reg/D`` read +13.0 ps at FF on the routed
  database and +4.7 ps after the ECO. Its driver ``format_map[405]_reg/QN`` had fed a hold
  buffer 21 um away (``hold6192``); the ECO's ``repair_design`` replaced it by ``hold7250``
  beside the register, and the register's QN load fell from 5.0 to 2.4 fF. In the ECO's session
  the net kept its extracted wire (sta keeps a net's parasitics when a pin leaves it, and the
  ECO has no estimate of its own), so hold repair read the old load until the route and the
  extraction that followed it.

Commit 46dc15c: the clock threshold above, and a second ECO round. The first round's result is
extracted; when its hold reads under the level's guard or its setup under the ECO's margin,
hold and setup are repaired once more on those parasitics and the changed nets routed again.

Bank on the flow of 46dc15c
---------------------------

The bank's ECO, finish and views were run again in a worktree of 46dc15c
(``make abstract-adf_bank THREADS=4``, the stages before it up to date by their stamps):

::

  ECO round 1   clock rescue 1 (stage_data[95]_reg/CLK, 73.1 ps at SS), slew rescues 11,
                45 new, resized or moved cells; changed nets routed to 0 markers (1,040 s)
                extracted: SS setup +35.4, FF hold +4.7 ps
  ECO round 2   5 hold buffers; changed nets routed to 0 markers (953 s)
                extracted: SS setup +35.4, FF hold +10.3 ps, 19,809 cells
  stage time    2,122 s on 4 threads

``signoff run signoff/adf_bank.toml -j 4 --record`` in that worktree, with the lock compared:

::

  SIGNOFF PASS adf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS     +35.4 ps   bank_number[1]_reg/QN to u_memory.g_sram[2].u_sram.u_macro/addr_in[1]
  hold/func/FF      +10.3 ps   row_format[28]_reg/QN to aligned_format[28]_reg/D
  clocks slew/TT    53.4 ps (at most 60), format_map[1199]_reg/CLK
  port skew SS      42.4 ps (at most 45.45), xb_data[320]_reg/CLK
  electrical        no pin over; worst slew 0.2775 ns at SS
  ir                0.227% VDD, 0.236% VSS (at most 0.7%)
  drc               clean on its 36 of 130 windows; lvs clean
  power             31.03 mW at TT

``runs/signoff.csv`` took these figures. The bank's views from this ECO differ from the views of
1078db9 that the top below was built on: cell area, and the clock pin's longest insertion at SS
257.31 against 255.90 ps (the new clock buffer); 234 lines of the SS view differ.

Bank project checks (route stage of 1078db9, which 46dc15c did not change):

::

  stage-slack-adf_bank   FAIL  5 endpoints (views read after their parasitics, below)
      place to tree       SRAM 1 ce_in 140.95 -> 35.33 ps; SRAM 3 addr_in[7] 126.79 -> 44.89 ps
      tree to global route SRAM 2 addr_in[2] 60.96 -> 14.21; clkgate_twin_33/ENA 96.54 -> 18.80;
                          SRAM 2 addr_in[0] 60.99 -> 24.04
      global route to extraction: none
  correlation-adf_bank   FAIL  75.9% of 1,417 nets over 50 um within 10% on the global-route
                          estimate (59.4% on the placement estimate); capacitance within 5% on
                          every layer (M3 +4.31% the worst)

The SRAM inputs lose their slack to hold buffers at the SRAM pin, which delay every path into
it. At FF ``u_select.req_row_q[8]_reg`` launches at 99.9 ps and SRAM 1 is clocked at 152.2 ps,
so ``ce_in`` needs 110 ps of minimum delay (55 ps hold, 8 ps uncertainty, 52 ps skew) and the
tree stage put three hold buffers on it (177 ps at SS on the setup path from
``bank_number[1]_reg``). A trial that repaired the SRAM inputs' hold at placement on ideal
clocks (a scratch placement; 166 hold buffers at 96 SRAM endpoints) left every stage figure as
it was: on ideal clocks ``ce_in`` needs none. The cause is the bank tree's skew between the SRAM
clocks and the registers that launch into them (80 ps across the bank at FF); not fixed.

Stage-to-stage views read the constraints after their parasitics
----------------------------------------------------------------

The port delays count from the register nearest the mean clock arrival, which the SDC chooses
when it is read (``at_mean_arrival``). The stage-to-stage views read the SDC before their
parasitics, and so chose another register than the stage had: on the top's clock stage of
this build the view read its worst endpoint (``u_lookup.select_q[1]_reg/D``, from the port
``mr_table[0]``) at +6.97 ps against the stage's +22.1 ps, and the check stopped. Read after the
parasitics (commit 39594b2) the view gives +21.21 ps, and the top's check runs. Sign-off reads
the SDC on its extraction. The flow's own stages read it once before their parasitics; that
change is written (below) and has not been through a build.

Views without derates
---------------------

``write_timing_model`` leaves out the SDC's timing derates: on this bank (SS, 40 ps on every
input) a view written with the derates set and one written after ``unset_timing_derate`` are
the same file. The level above derates the view's arcs as cells, which serves a clock-to-output
arc, whose internal clock and data paths are late or early together. An input check is the
internal data path less the internal clock path, and flat both are derated, the one late and
the other early. Measured on this bank at SS (scratch session: worst path from each input with
and without the derates, clock reconvergence pessimism removal off), the checks grow by:

::

  setup   11.15 to 14.49 ps (median 11.76); cfg_addr[6] 13.56 ps
  hold    11.52 to 23.51 ps (median 12.14); cfg_addr[6] 14.15 ps

A view whose checks carry the difference (``flow/stages/abstract.tcl`` and
``view_slew_tables.py --derates``, written after this build) was checked against flat timing on
the top of the second rebuild with this bank's netlist and SPEF: the path into bank 3's
``cfg_addr[6]`` reads +2.43 ps through that view, +15.81 ps through this build's view and
+5.1 ps in flat timing (``scripts/flat_timing.tcl``, func at SS and FF, PASS, worst hold across
the banks +15.01 ps). At FF the hold checks of the bank inputs move by about 7 ps and the
worst bank-input hold stays at +67 ps. The top below was built and signed off on views without
the derates.

Layer RC refitted
-----------------

``make rc-fit`` (run in a worktree whose ``build/`` held this build's bank of 1078db9 and the top
of the second rebuild, 89db931; with ``RC_NOTE`` naming them) rewrote ``flow/lib/rc_fit.tcl``.
Each level's per-layer capacitance is its extracted capacitance over its routed length, so on
those databases the layers now match by construction; the change from the fit it replaces
(bank of ee1d1df, top of 440b38b), in fF/um:

::

  level   layer   old fit   new fit    correlation error of the old fit on this build
  bank    M2      0.1877    0.1809     +3.78%
          M3      0.1794    0.1720     +4.31%
          M5      0.1879    0.1960     -4.06%
  top     M2      0.1702    0.1540     +10.55% (second rebuild)
          M3      0.1355    0.1294     +4.73%
          M4      0.2082    0.1936     +7.71%
          M5      0.1317    0.1461     -9.81%
          M6      0.2121    0.2253     -5.82%

Resistances moved by under 1% on every layer; V6 at the top went from 16.9 to 38.9 ohm (few
cuts). Every stage of both levels reads the file, so the fit takes effect at the next build;
the correlation figures above are of the old fit.

Top on the bank of 1078db9
--------------------------

Floorplan to placement on the bank's placed views (THREADS 6), then the tree, global route and
route on the routed bank's views of 1078db9 (THREADS 10); the ECO stage ran on the flow of
46dc15c, committed before it started.

::

  stage         figure                                   this build             second rebuild
  placement     SS setup WNS, cells                      +57.4, 29,693          +60.8, 29,703
  tree          SS setup, FF hold                        +22.1, +10.0           +20.3, +10.0
                SS insertion, skew                       706.6 to 770.3, 63.7
  global route  SS setup after repair, FF hold           +11.8, -4.9            +23.1, +1.9
  route         markers after each pass                  9,239 933 568 28 0     9,564 ... 0 (5 passes)
                minutes on 10 threads                    77.1                   66
                extracted SS setup, FF hold, cells       -7.2, -10.8, 35,730    +4.7, -1.3, 35,513
  ECO round 1   edit mode full: setup under its margin, FF hold -10.8 ps, 3 nets over the slew limit
                200 new, resized or moved cells, 198 nets routed again
                router markers after each pass           1,887 787 780 5 2 2 0 (78.8 min)
                extracted SS setup +3.95, FF hold +8.55 ps
  ECO round 2   started (setup under the 10 ps margin); repair_timing -setup crashed OpenROAD
                (signal 11 in Resizer::stitchTrees, called from the buffer removal move's slew
                estimate); the stage saved nothing, so the top has no ECO database of this build

Commit 8759445 saves the first round's database and SPEF before a second round, starts a second
round only for hold under the guard or setup under zero, and keeps the second round's setup
repair from removing buffers. The top of this build went no further: no finish, no whole run,
no flat timing.

The top's stage-to-stage check now runs (views read after their parasitics):
``LEVEL=yreka_adf tclsh scripts/stage_slack.tcl`` FAIL, 45 endpoints.

::

  view           WNS      reported
  place          +57.41   +57.4
  clock          +21.21   +22.1
  global_route   +11.80   +11.8
  extracted       -7.16    -7.2

  place to tree           40 fail   u_lookup.select_q[1]_reg/D 294.80 -> 21.21 ps, and the other
                                    select_q registers behind the mr_table ports
  tree to global route     3 fail   u_lookup.request_error[1]_reg/D 40.37 -> 18.35;
                                    g_bank[3] cfg_wstrb[0] 48.35 -> 22.30; g_bank[7] req_row[29]
                                    40.12 -> 24.78
  global route to route    2 fail   g_bank[3] cfg_wstrb[2] 34.61 -> -7.16; g_bank[7]
                                    req_offset[6] 67.67 -> 3.66

The place-to-tree losses are port paths. At placement the clocks are ideal and the input delay
counts from the clock edge; after the tree it counts from the reference register's clock, late
by the derate (731.8 ps at SS against the capturing register's 639.9 ps, early), and the port
net carries hold buffers: at FF the reference is early-derated to 340.2 ps and
``u_lookup.select_q[13]_reg`` late-derated to 394.9 ps, so with the specification's 0 ps
minimum input delay the 15 ps path needs about 68 ps more, which six hold buffers on
``mr_table[0]``'s net give, at 160 ps of SS setup. Neither is visible at placement; not fixed.

Rebuild on the flow of 8759445 (not finished in the session)
------------------------------------------------------------

With the derate-carrying views, the SDC read after the parasitics and the refitted layer RC,
every stage of both levels reruns. Started from the build cache at the end of the session
(``make abstract-place-adf_bank THREADS=8``, then ``make abstract-adf_bank THREADS=8`` beside
``make place-yreka_adf THREADS=6``, then ``make image-yreka_adf THREADS=10``):

::

  bank placement     SS setup +70.7 ps, 17,867 cells
  bank tree          SS setup +72.6, FF hold +10.1 ps; SS skew 114.8 ps; 19,037 cells
  bank global route  SS setup +2.0, FF hold -109.5 ps
  bank route         15,449 3,846 3,475 183 12 1 1 0 markers (8 passes, 23.0 min on 8 threads);
                     extracted SS +69.2, FF hold -65.8 ps
  bank ECO           13 slew rescues, 4 clock rescues (format_map[558]_reg/CLK at 305.7 ps SS);
                     changed nets: 603 markers after 12 passes; every wire out and routed again
                     on its guides: 15,824 ... 604 603 603 603 603 603 603, stopped at 603;
                     SS +69.8, FF hold +10.3 ps; no second round (markers)
  top placement      SS setup +60.5 ps, 29,570 cells
  top tree           SS setup +38.7, FF hold +10.0 ps; SS insertion 661.4 to 724.0 ps,
                     skew 62.6 ps; 34,337 cells (on this bank's views, ECO markers and all)
  top global route   SS setup +12.1, FF hold +1.8 ps; detailed route under way when the
                     session ended and stopped there

- The global route's hold miss is one byte gate's clock net: after the repair rounds its route
  was 50.2 fF with 406 ps of slew at FF and 135 ps of wire to ``format_map[553]_reg/CLK``
  (capture at 277.5 ps against about 130 ps for its neighbours). The clock split runs before
  the repair rounds, which moved and rerouted the net; it is not run again after them.
- The ECO's 603 markers are shorts, end-of-line and spacing markers on the nets that the ECO
  made, on M2 to M5; the router's full pass does not clear them. The nets with the most markers
  fan out widely from buffers that sit together: ``net6902`` (79 markers) and ``net6903`` are
  driven by repair_design's ``wire6903`` and ``wire6904`` with 17 and 18 loads, and beside them
  (51.1, 33.5 um) the slew rescue's ``eco_slew_10`` drives 19 loads (72 markers); ``eco_slew_11``
  and ``eco_slew_12`` drive 44 and 43 (read in a scratch session of the ECO database). This
  build's route left 66 pins over a limit, against 56 and 30 on the two builds before it, and
  the rescue puts one BUFx4 at the driver of a net of any fanout. Not traced further.
- Project checks on this bank's route stage: stage-to-stage 1 endpoint (``cfg_rdata[8]_reg/D``
  +266.29 ps after the tree, +2.04 ps at global route), none from placement to the tree and
  none from global route to extraction; correlation: capacitance within 0.7% on every layer
  with the refitted RC, 74.6% of 1,511 long nets within 10% on the global-route estimate (58.3%
  on placement).

This bank has no whole run; the bank of record stays the one of 46dc15c.
