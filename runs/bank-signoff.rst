Bank: first whole sign-off run
==============================

``make signoff-adf_bank SIGNOFF_FLAGS=--record`` (``signoff run signoff/adf_bank.toml -j 4
--record``) on the bank routed with two router passes (flow of commit 0aea5c4, run started at
3f8fb5d), 44 minutes. Verdict and the failing checks, from ``build/signoff/adf_bank/``:

::

  SIGNOFF FAIL adf_bank (not signed off): 22 passed; failed: routing, drc, lvs, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  FAIL  routing      4 of 33 items passed   5,141 router violations, 730 shorts
  FAIL  drc          3 of 13 items passed   374 violations on 36 of 130 windows
                                            (20,339 more in rules that stock blocks break too)
  FAIL  lvs          6 of 7 items passed    303 shorts, VDD to VSS among them
  FAIL  clocks       8 of 10 items passed   slew/TT 66.224 ps (at most 60), 4 of 3,272 pins
  FAIL  electrical   11 of 13 items passed  slew/SS 69 pins over 0.32 ns, worst 0.368 ns
  PASS  slack        36 of 36 items passed
  PASS  ir, power, parasitics, corners, sdc, constrained, exceptions, macros, grid, placement
  PASS  design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, lock

Figures (``report.json``):

::

  setup slack  SS +20.9  TT +90.7  FF +119.9 ps (func); shift +4.63 ns and more
  hold slack   SS +29.7  TT +14.6  FF +5.8 ps (both modes)
  clock        latency 277.1 ps at SS, skew 79.8 ps, port skew 29.3 ps, sink slew 66.2 ps
  IR drop      4.30 mV, 0.61% (limit 0.7%)
  power        31.30 mW at TT on the workload (SRAMs 24.41, clock 3.00, leakage 0.55)
  cells        21,860 placed, 15,531 logic cells, 3,272 registers, 18,292 synthesized
  area         die 120.96 x 99.36 um = 12,018.6 um2, cell area 3,161.2 um2
  coverage     100% of lines and branches; mutants 96.7%, control 95.0%
  wire         261,312 um, 330,929 vias

The five failing checks are listed in ``signoff/pending``. The first three are the router's
markers; the two slew checks have not been traced yet.

Second whole run: clock gates balanced (flow of ee1d1df)
--------------------------------------------------------

``make signoff-adf_bank SIGNOFF_FLAGS=--record`` (``signoff run signoff/adf_bank.toml -j 4
--record``) on the bank built with the flow of commit ee1d1df from its placement on
(``runs/bank-clock-gates.rst``), in a build folder outside the repository's checkout, so that
sign-off found no lock to compare there; 44 minutes beside the top's route stage. The failing
items were listed in ``signoff/pending`` beforehand, so they show as open:

::

  SIGNOFF OPEN adf_bank (not signed off): 21 passed; open: routing, drc, lvs, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  OPEN  routing      4 of 31 items passed    5,573 router violations, 824 shorts
  OPEN  drc          3 of 13 items passed    391 violations on 36 of 130 windows
                                             (21,107 more in rules that stock blocks break too)
  OPEN  lvs          6 of 7 items passed     319 shorts, VDD to VSS among them
  OPEN  clocks       8 of 10 items passed    slew/TT 68.374 ps (at most 60), 4 of 3,272 pins
  OPEN  electrical   11 of 13 items passed   slew/SS 32 pins over 0.32 ns, worst 0.348 ns
  PASS  slack, ir, power, parasitics, corners, sdc, constrained, exceptions, macros, grid,
        placement, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
        crossings

Figures (``report.json``), against the first run:

::

  setup slack  SS +47.6 (+20.9)  TT +104.8 (+90.7)  FF +131.0 (+119.9) ps, func
  hold slack   SS +18.5 (+29.7)  TT +14.7 (+14.6)   FF +5.7 (+5.8) ps, both modes
  clock        latency 294.9 ps at SS, skew 88.1 ps, port skew 49.1 ps, sink slew 68.4 ps
  IR drop      4.64 mV, 0.66% (0.61%; limit 0.7%)
  power        31.89 mW at TT on the workload (SRAMs 24.42, clock 3.58, leakage 0.55)
  cells        21,147 (21,860)
