Second rebuild on a replaced machine, and the trunk's width on M6 and M7
=======================================================================

The machine that held ``build/`` was replaced again before this run, so both levels were built
from the committed files, with ``build/`` a link to an empty folder:

::

  make abstract-place-adf_bank route-adf_bank THREADS=8   bank, synthesis to detailed route
  make abstract-adf_bank THREADS=6                        bank ECO, finish, views
  make place-yreka_adf THREADS=6                          top, synthesis to placement
  make image-yreka_adf THREADS=10                         top, tree to finish

The flow is that of commit 7f27fab with one change at the top, made before its tree was built:
the clock trunk's non-default rule is double spacing at single width on every layer
(``flow/yreka_adf/clock.tcl``, ``flow/yreka_adf/route.tcl``; below).

The bank does not repeat the record
-----------------------------------

On the machine before, the bank repeated every stage figure of the 68785a2 record at these
thread counts (``runs/clean-rebuild.rst``). On this machine placement and the tree repeat,
and the global route does not, with the same inputs and thread count; every later figure
moves with it. Read from this build's stage logs:

::

  stage         figure                                  this build             record (68785a2)
  placement     SS setup WNS, cells                     +65.8, 17,857          the same
  tree          SS setup, cells                         +35.3, 19,155          the same
  global route  SS setup (TNS), FF hold                 +20.4 (0), +7.9        -81.7 (-223.2), +8.3
  route         markers after each pass                 15,819 3,805 3,389     15,293 3,997 4,062
                                                        157 2 1 1 0            152 6 1 1 0
                minutes on 8 threads                    20.5                   25.8 (machine before)
                extracted SS setup, FF hold, cells      +25.4, +4.9, 19,871    -56.1, +7.2, 19,877
  ECO           edit mode                               full (30 pins over a limit, clock slew 108.0 ps)
                slew and clock rescues                  9, 2                   15, 1
                router passes of the changed nets       0 markers, 528 s
                SS setup, FF hold, cells                +29.0, +10.0, 19,892   +37.9, +10.3, 19,905

The global route's repair no longer detours nets around SRAM 2 (the record's -81.7 ps), so the
bank's stage-to-stage misses fall from 18 to 3 (below).

``make signoff-adf_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the checkout:
``SIGNOFF PASS adf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, lock compared. Setup 29.2 ps (``bank_number[1]_reg`` to a twin gate's enable), hold
10.2 ps (FF), port-register skew 43.1 ps at SS (limit 45.5), clock slew 41.4 ps at TT (limit 60),
worst signal slew 0.280 ns at SS, IR 0.229% VDD and 0.224% VSS (limit 0.7%), drc 0 on 36 of 130
windows, lvs clean, 31.03 mW at TT. ``runs/signoff.csv`` took the new figures (setup, hold,
power, cell area, wire length).

Three more draws of the bank's drc windows (``signoff run signoff/adf_bank.toml --only drc
--seed N -j 4 --out ...`` for seeds 1, 2 and 3, about 10 minutes each) passed, each on its own
36 of the 130 windows, so no bank-internal marker turned up in four draws.

Project checks on this bank (make targets, this build):

::

  stage-slack-adf_bank   FAIL  3 endpoints: place to tree SRAM 1 ce_in 140.95 to 35.33 ps and
                               SRAM 3 addr_in[7] 126.79 to 44.89 ps; tree to global route SRAM 2
                               addr_in[0] 60.99 to 20.43 ps; none from global route to extraction
  correlation-adf_bank   FAIL  capacitance within 5% on every layer (worst M3 +4.56%, M5 -4.39%);
                               77.9% of 1,425 nets over 50 um within 10% on the global-route
                               estimate (target 95%), 61.0% on the placement estimate
  utilization-adf_bank   PASS  53.7% at placement

The top, with the trunk at single width
---------------------------------------

Every M6.W.3 marker of the last whole run of the top (4, ``runs/clean-rebuild.rst``) stood on
M6, where only the clock trunk's nets were 64 nm wide (double width; the straps are 288 nm).
The deck flags a wire piece shorter than 641 nm whose width is an even multiple of 32 nm, and
the technology's width table allows only 32 nm and then 160 nm on M6 and M7. The rule
``clock_trunk`` is now double spacing at the layer's width on every layer, set where the clock
stage makes it, so the tree's estimates see the wire that is routed. Its cost is the trunk's
resistance on M6 and M7, about twice the old; the tree stage's figures below include it.

::

  stage         figure                                     this build              clean rebuild (43b525c)
  placement     SS setup, cells                            +60.8, 29,703           +60.8, 29,703
  tree          SS setup, FF hold, cells                   +20.3, +10.0, 34,985    +32.2, +9.9, 33,755
                SS insertion, skew                         687.4 to 741.4, 54.0 ps 44.9 ps (FF)
                hold buffers                               4,293 and 78
  global route  SS setup, FF hold, overflow                +23.1, +1.9, none       +23.3, +6.3, none
  route         markers after each pass                    9,564 811 570 8 0       8,816 795 594 52 4 4 0
                minutes on 10 threads                      66 (49.5 on 14)
                extracted SS setup, FF hold, cells         +4.7, -1.3, 35,513      +24.7, -2.1, 34,171

The worst setup path after routing is the one that flat timing found short before:
``cfg_addr[6]_reg`` at the west end into ``g_bank[3].u_bank/cfg_addr[6]`` (+4.7 ps at SS),
through 659 ps of buffered wire across the spine, with 67.3 ps of slew at the bank's pin.

ECO stage: at its start setup +4.71 ps (margin 10), hold -1.33 ps (guard 5), 5 pins over a
limit (repeaters ``wire37214`` to ``wire37218``, 303 to 318 ps of slew at SS), so it took the
full repair: 164 new, resized or moved cells and 160 nets routed again. The router's passes
over them left 2,282, 819, 815, 3, 3, 0 markers in 80.2 minutes on 10 threads; extracted
after the ECO: SS setup +19.1 ps, FF hold +9.7 ps, 35,676 cells, 5.0% SLVT.

Whole run of the top
--------------------

``make bumps-yreka_adf``, then ``signoff run signoff/yreka_adf.toml -j 12 --record`` in the
checkout, lock compared, with the top's drc row taken out of ``signoff/pending`` first (65
minutes):

::

  SIGNOFF FAIL yreka_adf (not signed off): 28 passed; failed: drc; not applicable: frozen,
    antenna, rebuilt, faults, record
  slack       30 of 30; setup 19.8 ps (cfg_addr[6]_reg into bank 3, func SS), hold 9.7 ps (FF)
  ir          VDD 1.765% (12.4 mV, inside bank 5), VSS 1.542% (limit 1.8%)
  clocks      port-register skew 29.9 ps at SS (limit 45.5), clock slew 25.9 ps at TT (limit 60)
  electrical  0 pins over; worst slew 0.3036 ns at g_bank[3].u_bank/req_row[37] (SS)
  routing, lvs, levels, goals, macros, grid, crossings, equiv, gatesim, mutants pass
  drc         18 violations on 317 of 1,581 windows, all M4.S.2; no M6.W.3
  power       290.71 mW at TT (each bank at the 31.03 mW of its own run)

``runs/signoff.csv`` took the top's new figures.

The 18 M4.S.2 markers are edge pairs 39 nm apart, x = 176.797 and 176.836 um, at nine y
positions 2.304 um apart in bank 5 (south row, mirrored) and bank 1 (north row): bank x 45.469
and 45.508 um, the east edge of SRAM 1, which is mirrored so that its pins face east. A session
on the bank's final database listing every M4 shape there found, on each such track, the
router's wire onto the pin (``rd_out[64]`` at bank y 32.736 to 32.760 um, from x 45.508 um) and a
V4 of the bank's SRAM grid on VSS whose M4 enclosure runs from 45.423 to 45.469 um (y 32.724 to
32.748), where the core grid's M5 strap pair nearest the macro's edge crosses the end of the
macro's VSS bar: 39 nm end to end, where the deck wants 40. The router does not see the pair,
because the macro's M4 obstruction covers both; the bank's own run draws the SRAM as its LEF pins
and leaves out markers among them, so it passed (also on three more window draws); at the top the
SRAM is an empty cell of the bank's GDS and the markers count. Every bank has them, at every
eighth pin of SRAM 1.

Fix, in ``flow/adf_bank/power.tcl``: after pdngen, every grid via whose M4 part comes within
0.1 um of an SRAM's pin column is taken out. A scratch power stage on this bank's floorplan took
out 110, all on SRAM 1's VSS bars (``u_memory.g_sram[1].u_sram.u_macro VSS, 110 vias``), and
the via above was gone; each bar keeps its vias to the other straps that cross it. Not yet
through a rebuild and a whole run.

Flat timing, correlation and the other project checks
-----------------------------------------------------

``make flat-timing`` (both netlists and SPEF, one session a mode and corner; the SRAMs' checks
now derated as in the bank's SDC):

::

  session   setup WNS   hold WNS   setup into bank   hold out of bank
  func SS      -17.74      31.81     -17.74 (bank 3 cfg_addr_q[6])   42.31
  func TT      131.70      18.48     198.52             24.31
  func FF      184.57       9.68     331.00             13.81
  shift SS    4056.65      31.81
  shift TT    4309.68      18.87
  FAIL, setup -17.74 ps in func_SS; no pin over its slew limit in any session

``make correlation-yreka_adf`` on the final top: capacitance +10.55% M2, +4.73% M3, +7.71% M4,
-9.81% M5, -5.82% M6, -6.53% M7; 72.2% of 12,054 nets over 50 um within 10% on the global-route
estimate, 70.4% on the placement estimate (FAIL, as on 43b525c). ``make slvt-yreka_adf``: PASS,
5.0% of the cells.

Views read the bank's input checks at 0 ps of slew
--------------------------------------------------

``make flat-timing`` on the clean rebuild missed setup by 8.39 ps into
``g_bank[3].u_bank/u_config.cfg_addr_q[6]_reg``, where sign-off through the bank's views read
the same path as met. The bank's timing view gives each input's setup and hold check as one
number (``setup_rising`` with a scalar ``rise_constraint``), and the abstract stage writes the
views without a driving cell, so the writer times every input at 0 ps of transition. A scratch
session on this build's final bank (``write_timing_model`` at SS after
``set_input_transition`` on every input but the clock) gave, for ``cfg_addr[6]``:

::

  input transition (ps)      0      40      80     160     320
  setup check (rise, ps)   4.38   18.84   29.66   44.88   65.41
  hold check (rise, ps)   28.31   13.84    3.02  -12.20  -32.67

The input passes three hold buffers (BUFx2, RVT) before its port buffer, and the first of them
takes 49.4 ps at 100 ps of input slew against 20.3 ps at 0. A second scratch session on the
top's route-stage database and SPEF read the slew at the 1,168 bank inputs at SS: 691 over
100 ps, 144 over 200 ps, 369.0 ps the worst (``g_bank[3].u_bank/cfg_bank[0]``; the ECO stage then
repairs the pins over the 320 ps limit). So every view-based setup figure into a bank is kind
by up to the table's span, and every hold figure is harsh by as much. On this build's final
databases the path reads +19.06 ps through the bank's view and -17.74 ps in flat timing.

Fix, in ``flow/stages/abstract.tcl`` and ``flow/stages/view_slew_tables.py``: the view is written
at 0, 40, 80, 160 and 320 ps on every input but the clock and the parts' checks are merged into
tables over the constrained pin's transition. Run in a scratch checkout on this bank's final
database, it made 572 checks tables at SS and at FF; an sta session of this top's final netlist
and SPEF with the new SS view read the path into ``g_bank[3].u_bank/cfg_addr[6]`` at -2.60 ps
(+19.06 ps with the view it was built on). The remaining 15 ps to flat timing are not traced. No
top has yet been repaired and routed on such views.

The top's stage-to-stage check cannot run
-----------------------------------------

``make stage-slack-yreka_adf`` stopped: ``the clock view gives a WNS of 3.47 ps, the stage
reported 20.3 ps``. Scratch sessions on the tree's database with placement parasitics give
13.36 ps with the SS corner alone loaded and 3.47 ps with SS and FF loaded, on the same endpoint
(``u_lookup.select_q[25]_reg/D``, required time 1,469.07 ps in both, arrival 1,455.71 against
1,465.60 ps); the clock stage itself, with both corners loaded, reported 20.3 ps after its
repairs. Not traced further in this run.
