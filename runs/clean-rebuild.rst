Clean rebuild on a replaced machine, and an ECO stage that edits only what misses
================================================================================

The machine that held ``build/`` was replaced on 2026-12-22, so every database, view and
sign-off report was gone. Both levels were built again from the committed files, at the
thread counts of the runs that the records give, with ``build/`` a link to an empty folder:

::

  make abstract-place-adf_bank route-adf_bank THREADS=8   bank, synthesis to detailed route
  make abstract-adf_bank THREADS=6                        bank ECO, finish, views
  make place-yreka_adf THREADS=6                          top, synthesis to placement
  make image-yreka_adf THREADS=14                         top, tree to finish

The flow was that of commit 43b525c, with the ECO stage changed as below (commits 7ec0f64,
92b32d1, aaffc08); the bank's ECO takes the same path as before, so its inputs differ from
43b525c only in that script.

The bank repeats
----------------

Every stage figure of the bank equals the one in ``runs/bank-gate-twins.rst`` (flow of
68785a2), read from this build's stage logs:

::

  stage         figure                                        this build   record
  placement     SS setup WNS, cells                           +65.8, 17,857  +65.8, 17,857
  tree          SS setup, FF hold, cells                      +35.3, +8.6, 19,155   the same
  global route  SS setup (TNS), FF hold                       -81.7 (-223.2), +8.3  the same
  route         markers after each pass                       15,293 3,997 4,062 152 6 1 1 0   the same
                extracted SS setup, FF hold, cells            -56.1, +7.2, 19,877   the same
  ECO           slew rescues, clock rescues                   15, 1                 the same
                router markers after each pass                704 62 27 3 3 0       the same
                SS setup, FF hold, cells                      +37.9, +10.3, 19,905  the same

The detailed route took 25.8 minutes on 8 threads (50.5 in the record, on the machine
before) and the ECO stage 14.3 minutes on 6.

``make signoff-adf_bank SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the checkout then said
``SIGNOFF PASS adf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, lock compared, with setup slack 0.038149 ns, hold 0.010312 ns and 31.037 mW, and
left ``runs/signoff.csv`` as it was: each of its 15 figures came out the same.

The top repeats up to global route
----------------------------------

The top's placement (6 threads), tree and global route (14 threads) equal those of commit
43b525c (``runs/top-bank-pin-slew.rst``): placement SS +60.8 ps with 29,703 cells; tree SS
+32.2 ps, FF hold +9.9 ps, FF skew 44.9 ps, 33,755 cells; global route SS +23.3 ps, FF hold
+6.3 ps, no overflow.

The top's route, ECO and sign-off
---------------------------------

Route stage (14 threads): 8,816, 795, 594, 52, 4, 4, 0 markers, 49.5 minutes (1 h 59 min in
the record); extracted SS setup +24.7 ps, FF hold -2.1 ps, 34,171 cells, as on 43b525c.

ECO stage: at its start, setup +24.67 ps, hold -2.13 ps against the top's guard of 5 ps, and 3
pins over the slew limit at SS (``place24474/A`` 350.9 ps, ``g_bank[7].u_bank/req_offset[11]``
337.3 ps, ``req_base_bank[10]`` 323.3 ps), so it took the full repair: 59 cells, a route of
their nets in 52.6 minutes (1,589, 820, 811, 9, 2, 1, 1, 1, 1, 0 markers), then SS setup
+25.4 ps and FF hold +9.4 ps extracted, 34,230 cells. The swap branch was not exercised on the
top; on the bank's final database a scratch trial with a guard of 11 ps took it (10 registers
to RVT, FF hold 10.3 to 11.1 ps after extraction, no router run). Known gap: a full repair that
changes no cell still starts the router.

``signoff run signoff/yreka_adf.toml -j 12 --record`` in the checkout, lock compared, after
the rows for electrical, routing, ir, drc and levels were taken out of ``signoff/pending``:

::

  SIGNOFF FAIL yreka_adf (not signed off): 28 passed; failed: drc
  slack       30 of 30; setup 25.4 ps, hold 8.1 ps (timed through the bank's views)
  ir          1.77% (limit 1.8%); electrical 13 of 13; routing 6 of 6; lvs 7 of 7 (traced)
  levels      passes on the bank's whole run of this build; power 290.43 mW
  drc         22 violations on 317 of 1,581 windows: M4.S.2 18, M6.W.3 4

``make flat-timing``: setup -8.39 ps at SS in func (``cfg_addr[6]_reg`` into
``g_bank[3].u_bank/u_config.cfg_addr_q[6]_reg``), hold met everywhere (+3.54 ps worst, shift
FF), no pin over its slew limit. ``make stage-slack-yreka_adf``: the same 2 endpoints, place to
tree (traced in ``signoff/pending``). ``make correlation-adf_bank``: 76.4%, as before; the
top's was not run on the final database.
