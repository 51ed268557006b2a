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
