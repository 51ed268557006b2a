Fifth build: both levels from an empty build folder, with the AXI slave and merge mends
=======================================================================================

The machine came with an empty ``build/``, so both levels were built from the committed files.
The RTL is that of 783516f: the AXI slave now opens for an access only while the ``core_rst_n``
pin is high, and the merge and the top floorplan give an odd bank count a last column of its
own. At eight banks the merge and the floorplan come out as before, and the bank's RTL did not
change. The flow is that of 3161e41 with the floorplan's odd-count change. Commands, in this
order:

::

  make abstract-adf_bank image-adf_bank THREADS=8          bank, synthesis to views
  make synth-yreka_adf THREADS=4; make place-yreka_adf THREADS=6   top to placement, beside it
  make image-yreka_adf THREADS=10                          top, tree to finish
  make -k correlation-adf_bank stage-slack-adf_bank slvt-adf_bank utilization-adf_bank \
    scan-chains-adf_bank scan-shift-adf_bank THREADS=3
  make scan-chains-yreka_adf
  make signoff-adf_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4

and in a second session, from the build folder that the first left:

::

  make image-yreka_adf THREADS=10                          top ECO, finish and picture
  make bumps-yreka_adf
  signoff run signoff/yreka_adf.toml -j 10 --record         top sign-off, beside the next three
  make flat-timing THREADS=2; make scan-shift-yreka_adf
  make slvt-yreka_adf THREADS=1; make correlation-yreka_adf THREADS=1
  make views-adf_bank views-readback-adf_bank pin-map-adf_bank THREADS=3
  make abstract-yreka_adf views-yreka_adf views-readback-yreka_adf pin-map-yreka_adf THREADS=3

Bank
----

Every stage of the bank repeats the fourth build (``runs/fourth-build.rst``) to the figure, at
the same thread count on this machine:

::

  stage         figure                                   this build             fourth build
  placement     SS setup WNS                             +70.7                  +70.7
  tree          SS setup                                 +72.6                  +72.6
  global route  SS setup, FF hold                        +2.0, -109.5           +2.0, -109.5
  route         markers after each pass                  15,449 3,846 3,475     the same
                                                         183 12 1 1 0
                minutes for the stage on 8 threads       45.7                   -
                extracted SS setup, FF hold              +69.2, -65.8           +69.2, -65.8
  ECO           SS setup, FF hold, cells                 +79.6, +10.2, 19,497   the same
                router markers on the ECO's nets         603                    603

Sign-off, ``make signoff-adf_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``, lock compared:

::

  SIGNOFF PASS adf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS   0.079972 ns; hold 0.010333 ns (FF)
  slew/func/TT    52.631 ps (at most 60), format_map[68]_reg/CLK
  port_skew SS    0.040624 ns (at most 0.04545), cfg_rdata[11]_reg/CLK
  drop            VDD 0.23471 %, VSS 0.248 % (at most 0.7)
  power           30.977 mW
  bench 15 of 15 items; gatesim 24 of 24; mutants 29 of 30 and 19 of 20 caught
  drc             0 on 36 of 130 windows; lvs 7 of 7; routing 6 of 6

Every figure equals the fourth build's, so ``runs/signoff.csv`` did not change.

The project's checks on this bank:

::

  slvt-adf_bank          PASS, 4.5% of 19,497 cells (cap 32%)
  utilization-adf_bank   PASS, 53.7%
  scan-chains-adf_bank   PASS, 4 chains of 818
  scan-shift-adf_bank    PASS, 3,272 flops shifted through the final netlist
  stage-slack-adf_bank   FAIL, 1 endpoint: cfg_rdata[8]_reg/D +266.29 ps after the tree, +2.04 ps
                         at global route (margin 40), as in the fourth build
  correlation-adf_bank   FAIL, see below

Estimates against extraction
----------------------------

``scripts/correlation.tcl`` now judges each estimate on its own, as the specification asks:
the placement estimate on the long signal nets, the clock-tree estimate (the same call, where the
tree's nets take the clock wire's RC) on the long clock nets, the global-route estimate on all of
them, and the capacitance of every layer with routed wire. On the bank's final database:

::

  Stage delay of the 1507 nets over 50 um (1490 signal, 17 clock), driving cell and wire
    estimate       nets        within    lowest    median   highest
    global route   all          74.9%    -44.0%     -4.1%    +45.4%
    placement      signal       60.1%    -62.6%     -6.9%    +59.9%
    clock tree     clock        35.3%    -30.1%     +0.6%    +31.0%
  Wire capacitance per layer: M2 +0.4%, M3 +0.2%, M4 +0.1%, M5 -0.2%, M6 +0.3%

The capacitance passes; the three delay shares miss 95%. The placement and clock-tree estimates
put one wire RC on each net's Steiner length. The bank's long nets run round the SRAMs or over
them, and on layers whose RC differs from the mean, so the estimate is off both ways by up to 60%.
Of the 17 long clock nets, a leaf net of the tree reads 31% high and the gated nets of a gate
twin and of two byte gates 19 to 30% low. No figure of the layer table
moves these shares much, because the spread is per net. The global-route share is traced in the
fourth build's record. None of the three was changed in this build.

Top
---

::

  stage         figure                                   this build             fourth build
  placement     SS setup WNS, cells                      +62.9, 29,576          +60.5, 29,570
  tree          SS setup, FF hold, cells                 +21.5, +10.0, 33,805   +38.7, +10.0, 34,337
  global route  SS setup, FF hold; overflow              +18.4, +3.8; none      +23.3, +8.4; none
  route         markers after each pass                  9,331 946 586 45 6 5   8,872 810 525 14 0
                                                         5 1 0 (9 passes)
                minutes for the stage on 10 threads      159.8 (154.4 routing)  81.6
                extracted SS setup, FF hold, cells       +9.9, +4.0, 34,290     +16.1, +6.0, 34,983

The top's placement moved with its netlist (the slave's one new input), and every later figure
moved with it. The route's last four passes cleared 6 markers in 57 minutes, at about 14 minutes
a pass over the whole die. The routed top is under the ECO's setup margin (10 ps) and hold guard
(5 ps), so its ECO runs its full repair. The first session's ECO was stopped unfinished at
landing. The second session ran it again from the same routed database (below).

The top's scan chains on its placement (``make scan-chains-yreka_adf``): PASS, 40 chains,
31,040 flops, the longest 818.

The project's checks on the top's route stage, run in the first session before the top had a
final database (``LEVEL=yreka_adf tclsh scripts/stage_slack.tcl``, and ``scripts/correlation.tcl``
with ``CORRELATION_ODB`` and ``CORRELATION_SPEF`` naming ``6_route.odb`` and its SPEF). The
stage-to-stage check reads the stage databases up to extraction, so its result stands for the
final top too:

::

  stage-slack   FAIL, 8 endpoints, all from placement to the tree; none from the tree to global
                route (lowest +31.11 ps) or from global route to extraction (lowest +9.95 ps)
                  s_axi_awready_reg/D          242.92 to 21.48 ps
                  s_axi_arready_reg/D          221.36 to 31.22 ps
                  u_lookup.select_q[37]_reg/D  300.36 to 38.89 ps
                  u_lookup.request_error[1]_reg/D, req_valid[0]_reg/D, req_valid[3]_reg/D,
                  g_bank[7].u_bank/cfg_wstrb[3], hv_out[441]
  correlation   FAIL, capacitance within 2.7% on every layer with wire (M7 +2.7% on 0.2% of the
                wire, M2 to M6 within 0.7%); global route 74.6% of 12,025 nets over 50 um,
                placement 69.1% of 11,974 signal nets, clock tree 31.4% of 51 clock nets

The two READY registers are new among the port endpoints: the slave's ``open`` now takes the
``core_rst_n`` pin, whose input delay (454.5 ps) counts from the clock edge on ideal clocks at
placement and from the derated reference register after the tree, as for the other port paths of
the fourth build's top. On the global-route estimate the spread is the per-net capacitance, as
on the fourth build's top (1.30 of the extracted for the nets more than 10% high, 0.84 for those
more than 10% low). The clock-tree estimate reads a median 13.8% high on the top's 51 long clock
nets. The furthest off are the trunk nets (core_clk_trunk_1_output +54.2%, core_clk_root_output
+42.0%), which are routed at double spacing while the estimate gives every net of the tree the
one clock wire RC. None of the three shares was changed in this build.

The top's ECO, finish and sign-off (second session)
---------------------------------------------------

``make image-yreka_adf THREADS=10`` ran the top's ECO from its routed database, as in the first
session:

::

  eco: at the start setup WNS 9.95 ps, hold WNS 3.98 ps (guard 5.0), 9 pins over a limit,
       worst register clock slew 39.6 ps, 0 router markers
  [INFO RSZ-0038] Inserted 36 buffers in 37 nets.
  eco: 2 nets over 288 ps of slew given a buffer beside the driver
  [INFO RSZ-0032] Inserted 44 hold buffers.
  eco: 82 new, resized or moved cells, 81 nets routed again
  [INFO DRT-0199]   Number of violations = 2543.    (then 748, 737, 7, 0)
  eco: 0 markers after routing the changed nets (6741 s)
  eco: after the first round setup WNS 17.99 ps, hold WNS 9.89 ps, 0 router markers

The router's first pass over the whole die took 41 minutes on 10 threads, and the ECO stage
118.6 minutes in all. Unlike the fourth build's top ECO it ended with no marker and no DRT-1231
stop. Finish took 302 s. The top after the ECO has 34,372 cells, 5.1% of them SLVT, at 8.7%
utilization.

::

  stage         figure                                   this build             fourth build
  ECO           SS setup, FF hold                        +18.0, +9.9            +14.9, +6.0
                router passes, markers at the end         5, 0                   8, 681
                cells                                     34,372                 35,134

Sign-off, ``make bumps-yreka_adf`` and then ``signoff run signoff/yreka_adf.toml -j 10 --record``
in the checkout, lock compared:

::

  SIGNOFF PASS yreka_adf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup           SS +20.1, TT +125.5, FF +173.7 ps (func); hold SS +29.4, TT +17.3, FF +9.8 ps
  electrical      worst slew 0.3103 ns at SS (g_bank[7].u_bank/cfg_addr[3], at most 0.32)
  routing         6 of 6 (router violations 0); drc 0 on 317 of 1,581 windows; lvs 7 of 7
  IR drop         VDD 1.762%, VSS 1.540% (at most 1.8)
  clock slew      33.5 ps TT; port skew 24.8 ps SS (at most 45.45); clock skew 64.3 ps
  power           290.06 mW (247.8 mW of it the banks)
  levels          build/signoff/adf_bank/report.json says PASS (the bank's run above)
  bench 16 of 16; gatesim 24 of 24; mutants 30 of 30 and 19 of 20; coverage 100/100

The run took 112 minutes at -j 10 beside the project's checks below; routing (6,692 s) and IR
(6,186 s) were the longest. ``runs/signoff.csv`` took the top's new figures (setup +20.1 ps,
hold +9.8 ps, 290.06 mW, cell area 4,395.6 um2).

The project's checks on the final top:

::

  flat-timing            PASS: setup +20.59 ps (func SS), hold +5.10 ps (func and shift FF),
                         across the banks setup +20.59 and hold +5.10 ps, no pin over its slew
                         limit; 6 sessions of about 7 minutes on 2 threads
  scan-shift-yreka_adf   PASS: 40 chains, 31,040 flops on the final netlists of the top and its
                         banks, 1,908 shift cycles
  slvt-yreka_adf         PASS, 5.1% of the cells
  correlation-yreka_adf  FAIL, below
  views-yreka_adf        22 views (11 of the top, 11 of the bank) written and read back
                         (views_gds PASS); the bank's own views of this build were
                         written and read back as well (11 views, views_gds PASS)

Stage-to-stage reads the stage databases up to extraction, which the ECO does not change, so the
route stage's result above (8 endpoints, all from placement to the tree) is the final top's.

Estimates against extraction on the final top (``make correlation-yreka_adf``):

::

  Stage delay of the 12046 nets over 50 um (11995 signal, 51 clock), driving cell and wire
    estimate       nets        within    lowest    median   highest
    global route   all          74.6%    -43.8%     -1.0%    +44.8%
    placement      signal       69.2%    -37.8%     -0.2%    +45.6%
    clock tree     clock        31.4%     -8.7%    +14.0%    +53.9%
  Wire capacitance per layer: M2 -0.1%, M3 -0.3%, M4 +0.4%, M5 -0.5%, M6 -0.3%, M7 +2.7%

The capacitance passes on every layer; the three delay shares miss 95% by as much as at the
route stage, for the causes given there. The ECO touched 81 of about 40,000 nets.
