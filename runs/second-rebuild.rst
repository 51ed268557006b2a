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

Two more draws of the bank's drc windows (``signoff run signoff/adf_bank.toml --only drc
--seed N -j 4 --out ...``, seeds 1 and 2): seed 1 passed on its 36 windows.

Project checks on this bank (make targets, this build):

::

  stage-slack-adf_bank   FAIL  3 endpoints: place to tree SRAM 1 ce_in 140.95 to 35.33 ps and
                               SRAM 3 addr_in[7] 126.79 to 44.89 ps; tree to global route SRAM 2
                               addr_in[0] 60.99 to 20.43 ps; none from global route to extraction
  correlation-adf_bank   FAIL  capacitance within 5% on every layer (worst M3 +4.56%, M5 -4.39%);
                               77.9% of 1,425 nets over 50 um within 10% on the global-route
                               estimate (target 95%), 61.0% on the placement estimate
  utilization-adf_bank   PASS  53.7% at placement
