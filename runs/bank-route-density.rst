Bank: first detailed route and the density behind it
====================================================

The bank went through the clock stage with 1,796 hold cells (delay cells allowed) and a clean
global route, then spent 37.5 minutes on 8 threads in the first pass of detailed routing and
ended it with 16,877 markers (commit c9a28d4). The run was stopped in the second pass.

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0      0    944      0    346      0    164      0     25      0      2
  Metal Spacing        0      0    417      0   1408      0    252      0    199      0     27
  Short                0      1   1385     66    643     24    269     19    181      2     29
  eolKeepOut           0      0   4977      0   1107      0    859      0    144      0      6

Global routing had left M2 at 46% and M3 at 60% of their capacity with no overflow, so the
wires fitted. The cells did not: in 10 um bins, placement left at most 63.4% density, and after
the tree and hold repair the densest bins in the logic column between SRAMs 1 and 2 held 90 to
97%. Tracing each hold cell forward showed that 1,246 of the 1,796 sat on scan shift paths
and only 19 on SRAM inputs. The chains were stitched by location before the tree, so a shift
path often ran from a flop on a gated clock, which arrives up to 40 ps early, to one on the
free tree.

Two changes went into the next run. The clock stage now regroups each chain by the clock net
at its flops once the tree is built (``restitch_scan_chains_by_leaf`` in
``flow/lib/scan.tcl``). On the same database that removed 969 hold cells and left about 600
clock changes along the four chains for hold repair. The bank's placement density target
went from 0.62 to 0.58.

.. list-table::
   :header-rows: 1

   * - Bank, clock stage
     - Hold cells
     - Of them on shift paths
     - Densest 10 um bin
     - First detailed-route pass
   * - chains by location only, density 0.62
     - 1,796
     - 1,246
     - 96.7%
     - 37.5 min, 16,877 markers

Later runs
----------

The regrouped chains cut the hold cells, but the runs that followed met three more faults in
turn, each found at global route, and detailed routing stayed slow. All figures in ps, from
the stage reports and ``logs/6_route.log`` (make finish-adf_bank).

.. list-table::
   :header-rows: 1

   * - Commit, change
     - Hold cells at the tree
     - Clock stage, SS setup / FF hold
     - Global route after repair, SS setup / FF hold
     - First detailed-route pass
   * - c9a28d4, chains by location, density 0.62, delay cells for hold
     - 1,796
     - +36.0 / +8.3
     - -6.1 / -6.9
     - 37.5 min, 16,877 markers
   * - d92fd2b, chains regrouped, density 0.58
     - 931
     - +40.1 / +5.4
     - -313.5 / -35.5
     - not run
   * - e692ca8, obstruction-aware tree, SRAM clock buffers beside their leaf
     - 767
     - +41.6 / +10.0
     - -230.2 after the first of two rounds
     - stopped
   * - e669a7e, hold repair with plain buffers
     - 1,556
     - +41.6 / +9.1
     - -51.1 / -80.2
     - 33.6 min, 21,370 markers

At d92fd2b one branch net of the tree ran from the middle column across SRAM 2 to 13 leaf
buffers in the far channel. Global routing made it 250 um long, with 160 ps to its far leaves
at FF, which no data repair can follow. An obstruction-aware tree with a 25 um cluster limit
(e692ca8) kept every branch within its channel. Then legalization left an HB4xp67 delay cell
driving 27 fF at 650 ps of slew, which is why the platform bars its sub-1x cells, and hold
repair went back to plain buffers (e669a7e).

Detailed routing is still the open problem. On the last run the first pass took 33.6 minutes
on 8 threads and the second had reached 30% of the die after 13 minutes, with 17,122
markers left. Global routing used at most 46% of M2 and 60% of M3 in the bank, so a shortage of
tracks is unlikely. Our guess is pin access in the densest bins (90% and more after the tree),
beside the SRAM pin edges and in the middle column, but that is not confirmed: the router
writes its marker report only at the end, no run got there, and the markers' places have not
been read.

Clock-gate branches and the read-back path (this round)
-------------------------------------------------------

The densest bins after the tree were the configuration rows, and the cause was the tree, not
hold repair: the tree builder gave each of the 176 byte clock gates a three-buffer tree of its
own, headed by the root buffer, 535 BUFx24 in all (234 um2, 7% of the cell area). The clock
stage now turns every buffer behind a clock gate into BUFx4. Same placement, clock stage
(commit 78645f1 against e669a7e):

::

  cell area after the tree     3,210.6 -> 3,049.0 um2 (utilization 60.8% -> 57.7%)
  densest 10 um bin            92.3% -> 79.4% (x 60-70, y 60-70 um)
  SS setup / FF hold           +41.6 / +9.1 -> +40.5 / +9.5 ps
  FF skew                      31.6 -> 36.4 ps

A trial that fed each SRAM's clock buffer one tree level higher, to clock the SRAMs earlier
against their 50 ps hold, raised hold buffers from 1,733 to 1,935 and was dropped.

The route stage's global route then showed the configuration read path (``cfg_addr_q`` to
``cfg_rdata``) at -138.1 ps before repair and -146.5 ps after two rounds: the decode and an OR
of 48 words gathered across the whole bank in one cycle. The decoded word select is now
registered (commit ca32b3b), and reads are acknowledged a cycle later. With that, global route
(commit ca32b3b, 8 threads):

::

  report: setup WNS -97.1 ps, TNS -117.1 ps after global_route
  report: setup WNS -5.0 ps, TNS -5.1 ps after global_route_repair_1
  report: setup WNS -55.8 ps, TNS -225.9 ps after global_route_repair_2
  report: global_route SS setup WNS -55.8 TNS -225.9, hold WNS -4.3 TNS -4.3 ps
  report: global_route FF setup WNS 118.2 TNS 0.0, hold WNS -29.9 TNS -444.1 ps

The worst path after the second round (``lookup_format[1]`` to ``row_format[117]``) carries ten
hold buffers and is captured by a leaf buffer whose delay rose to 89 ps at SS on its rerouted
net. The first pass of detailed routing took 39.7 minutes on 8 threads and left 21,191 markers:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    349      0    283      0     27      0
  EOL                  0   1154      0    444      0    237      0     44      0      1
  Metal Spacing        3    576      0   1921      0    458      0    231      0      6
  Recheck              3   1412      0   1096      0    467      0    139      0     23
  Short                0   1783    101    946     31    433     30    243      1     12
  eolKeepOut           0   5799      0   1422      0   1300      0    213      0      3

So the density cure did not change the first pass (21,370 before). The bank routes on M2 to
M6 only, the SRAMs block M1 to M4 over 47% of the die, and its average density after the tree
is 58%, above the 40 to 50% at which the platform's own designs route. Since every pass takes
about 40 minutes, detailed routing now stops after three passes and the markers left stand in
the route report and in sign-off's DRC.

Three passes, and where the markers are
---------------------------------------

The route stage of commit f549814 (the global route of ca32b3b, three router passes, 8 threads)
ran the router for 2 h 48 min:

::

  pass 0   39.7 min   21,191 markers
  pass 1   63.5 min    7,207 markers
  pass 2   65.3 min    6,473 markers (route: detailed route took 10286 s)

The stage then stopped on a wire-length figure read after the router (an unwrapped 64-bit
value) before it wrote its database, so this route was lost; the stage now writes the database
straight after the router. The router's marker report survived. Its 6,473 markers by type:
2,952 end-of-line keep-out, 1,373 metal spacing, 993 shorts, 681 end-of-line spacing, 317 cut
spacing, 117 recheck, 39 cut shorts, 1 corner spacing. By 10 um bin (x to the right from 0,
y from the top row at 90 um down to 0):

::

     0    0    4    0   11   59   20   13    0    0    0    0    0  y90
     0    6   29    0   88  365  291   98    0   49    0    0    0  y80
     0    1   23    0    5  112   40   45    0    2    0    0    0  y70
     0    0   60    0  111  668  769  156    0   31    0    0    0  y60
     0    0   30    0    3   34   64   13    1   19    4    0    0  y50
     0    6  136    0    1   12   14   12    0  103   29    0    0  y40
     0   12   51    0    8   23   13    6    0   58    7    0    0  y30
     0    4  125    0   37  153  150   16    0   74   21    0    0  y20
     7   29  180   41  143  112  174  103   39  157   70   15    0  y10
    42   93  148   92  146   15   50  108  154  139   68   53    0  y0

A third of them sit in four bins of the middle column, x 50 to 70 um at y 60 to 70 and 80 to
90 um: the configuration rows, which were also the densest bins after the tree (79% and 75%).
The south strip and the side channel between SRAMs 0 and 1 hold most of the rest. The global
route's repair also added about 3,000 cells to the tree's 20,159, mostly hold buffers (23,226
cells, utilization 62.9% on ``6_global.odb``). Next: spread the configuration registers and
their clock gates (placement padding on them, or a lower density where they sit), and find
why repair at global route needs so many hold buffers (leaf nets whose delay rose on their
global routes).

Two passes on the split clock (commit 0aea5c4)
----------------------------------------------

With the clock nets split at global route (``runs/bank-clock-skew-at-global-route.rst``), the
global route kept 3,434 hold cells instead of 4,823 and ended at SS setup +21.3 ps and FF hold
+5.9 ps. The route stage (``make route-adf_bank``, 8 threads, two router passes) took 91.7
minutes of routing and kept its database:

::

  pass 0   33.9 min   18,487 markers
  pass 1   54.8 min    5,829 markers (route: detailed route took 5499 s)

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    134      0     92      0     10      0
  EOL                  0    332      0    154      0    107      0     30      0      3
  Metal Spacing        1    156      0    946      0    168      0     45      0      5
  Recheck              2     76      0     62      0      9      0      1      0      0
  Short                0    345     22    325      3    128      1     29      1      2
  eolKeepOut           0   1524      0    491      0    490      0    126      0      9

  report: 21860 cells, 3.9% SLVT (cap 32.0%)
  report: cell area 3226.4 um2, utilization 61.1%
  report: route SS setup WNS 20.9 TNS 0.0, hold WNS 29.7 TNS 0.0 ps
  report: route FF setup WNS 108.1 TNS 0.0, hold WNS -3.5 TNS -3.5 ps

Two passes now leave fewer markers than three did before (6,473). They still gather in the
configuration rows: 1,842 of the 5,829 lie in five 10 um bins, x 50 to 80 um at y 60 to 70 um
and x 50 to 70 um at y 80 to 90 um. Spreading those registers and their clock gates is the next change.
