Bank: clock gates at the registers' mean arrival
================================================

The bank's routed database of commit 0aea5c4 held 3,434 hold cells, and 583 of them sat in the
four 10 um bins of the configuration rows (x 50 to 70 um, y 60 to 70 and 80 to 90 um) that also
held a third of the router's markers: 85.8, 85.5, 81.7 and 75.2% of the free area there was
cells. These figures come from scripts run on ``6_route.odb`` with its SPEF at FF and SS, in the
flow's session set-up.

Where the hold cells come from
------------------------------

Each hold cell was traced back through buffers to the register or port that starts its path,
and forward to the pin that ends it:

::

  1,053  gated register -> a net with several loads (format select, SRAM write data)
    839  logic          -> D of a free-running register
    683  gated register -> D of a free-running register
    514  input port     -> D of a free-running register
    127  gated register -> SI of a gated register
     80  gated register -> SI of a free-running register
    138  others

Gated registers are the 1,408 behind the 176 byte clock gates (formats and staging words);
free-running ones are the other 1,864. Their clock arrivals on the routed bank:

::

  corner  gated mean (range)        free mean (range)         clock gates
  SS      288.3 (265.9 to 338.8)    306.2 (288.8 to 351.1)    199.4 (177.1 to 241.4)
  FF      163.2 (148.6 to 194.9)    181.4 (166.6 to 214.6)    114.7 (99.7 to 140.2)

A typical path, ``format_map[104]_reg`` to ``row_format[104]_reg`` at FF, was launched at
129.9 ps, behind a gate on a leaf of the tree that the tree builder gave the gates, and captured
at 174.4 ps on the register tree, whose root carries two delay buffers
(``delaybuf_21_core_clk``, ``delaybuf_22_core_clk``). The tree builder balances the gates'
own input pins against the registers, not the registers behind the gates.

The change
----------

The clock stage now puts clock buffers (BUFx4) in front of each gate's clock pin, one a round,
until the mean early arrival of its registers is within half a buffer's delay of the mean of the
free-running registers on the same clock (``flow/stages/clock_gates.tcl``). A first version
balanced on late (SS) arrival: it took 97 buffers and left the gated registers 7.6 ps early at
FF, and hold repair then inserted 1,562 + 21 cells; balanced on the early (FF) arrival, as the
stage now does, it took 200 buffers and hold repair inserted 1,345 + 20. From the clock stage's report ``clock_gates.rpt``:

::

  round 0: 176 gates, offset -14.2 mean, -23.8 to -4.8; 138 early
  round 1: a buffer added 13.0 ps on average (12.2 to 14.1)
  round 4: 176 gates, offset 0.5 mean, -6.5 to 7.4; 0 early
  200 buffers (BUFx4_ASAP7_75t_L) in front of clock gates

The global-route stage also gained a step after the split of slow clock nets: every buffer or
gate that drives registers whose mean early arrival lies more than half a buffer's delay before
the median register gets a clock buffer in front of it, for up to three rounds
(``clock_leaf_round`` in ``flow/stages/clock_balance.tcl``). A first trial took the target
again each round; it kept rising with the buffers (1,207 of them in six rounds, SS setup TNS
-2,115 ps after them) and was stopped. With the target fixed before the first round, 61, 3 and
2 buffers went in; the registers' early arrival ran from 151.3 to 245.3 ps at FF and the median
was 163.4 ps, so the late tail behind the split nets, not the early groups, sets the spread.

Figures
-------

Same placement (``4_place.odb`` of commit ca32b3b), clock stage and global route, 4 and 6
threads in a separate build folder, against the flow of commit 0aea5c4:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - 0aea5c4
     - gates balanced
   * - clock
     - hold cells inserted
     - 1,937
     - 1,365
   * - clock
     - SS setup / FF hold WNS (ps)
     - +49.0 / +10.0
     - +56.8 / +10.0
   * - clock
     - register clock skew at FF (ps)
     - 43.9
     - 30.4
   * - clock
     - cells
     - 20,159
     - 19,787
   * - global route
     - clock at registers after the split, SS (ps)
     - 286.1 to 359.8
     - 311.9 to 438.5
   * - global route
     - SS setup, SS hold, FF hold WNS after repair (ps)
     - +21.3, +29.3, +5.9
     - +44.9, +19.5, +1.6
   * - global route
     - hold cells
     - 3,434
     - 2,398
   * - global route
     - cells
     - 21,860
     - 21,147

In the configuration rows the hold cells fell from 583 to 394, but the 200 gate buffers and the
gates' own branch buffers (BUFx4) sit there too, and the four bins still hold 86.3, 86.2, 78.8
and 75.6% cells on the global route. The split step left one byte-clock net of staging word 0
with a single far register 108.7 ps of wire away (``clock_split.rpt``), which sets the latest
arrival.

Detailed route
--------------

The global route above was made before a later commit (ee1d1df) added an unused option to the
shared global-route stage (``repair_design_margins``, set by the top only). The stage was run
again with the committed script on a copy of the same clock-stage database at the same thread
count (6), and wrote a byte-identical ``6_global.odb`` (MD5 8da65ffb50c52c65c4892adfefb07fec),
so the detailed route below belongs to the committed flow.

The route stage of this global route (two router passes, 7 threads, with the top's sign-off
run on the other cores) took 127.3 minutes of routing:

::

  pass 0   19,635 markers   (18,487 on the flow of 0aea5c4)
  pass 1    6,356 markers   (5,829)

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0    134      0    103      0     12      0
  EOL                342      0    173      0    119      0     27      0      1
  Metal Spacing      184      0   1037      0    181      0     56      0      2
  Recheck             97      0     71      0     14      0      1      0      0
  Short              376     33    417      2    124      1     42      0      3
  eolKeepOut        1554      0    540      0    566      0    141      0      3

  report: 21147 cells, 4.0% SLVT (cap 32.0%)
  report: cell area 3184.6 um2, utilization 60.3%
  report: route SS setup WNS 47.6 TNS 0.0, hold WNS 18.5 TNS 0.0 ps
  report: route FF setup WNS 126.8 TNS 0.0, hold WNS 5.7 TNS 0.0 ps

Extracted timing is better than on the flow of 0aea5c4 (SS setup +20.9, FF hold -3.5 ps in
the route stage), with 713 fewer cells, but the router's markers are not fewer: 1,427 of them
still lie in the two 10 um bins at x 50 to 70 um, y 60 to 70 um, and 451 at y 80 to 90 um.
Balancing the gates took hold cells out of the configuration rows and put clock buffers in,
so their cell density, and with it the markers, stayed where it was.

Padding in the configuration rows (trial, dropped)
--------------------------------------------------

A trial on top of this change gave the 1,280 format registers, the 128 staging registers and
the 176 gates three sites of placement padding on each side (``set_placement_padding``, in a
separate build folder from placement on, 4 threads). Placement met +66.3 ps with the densest
10 um bin at 63.0% (cell area only), and the clock stage inserted 1,354 + 17 hold cells, but
global route after repair ended at SS setup -276.8 ps (TNS -5,097.6 ps) and FF hold -25.8 ps.
The worst paths ran from ``reset_n_reg`` through three BUFx5 repeaters to the gates' enable
logic, where an AO21x1 took 583 ps on its global-route parasitics. The padding spread the gates
that the synchronous reset opens, and the trial was not routed further; the padding code was
not kept.
