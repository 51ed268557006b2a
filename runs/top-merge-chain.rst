Top: the merge as a chain of column ORs
=======================================

The top's earlier global routes (``top-route-overflow``) showed the spine short of east-west
tracks because synthesis had built the stage 8 OR of the eight bank slices as one tree at the
east end, so every bank's 576-bit slice ran the length of the spine. The specification already
describes the merge as OR columns along the spine; the RTL now builds it so. ``adf_merge``
chains four ``adf_merge_column`` instances, one per bank column, each ORing its north and
south bank's slices into the bus from the west and flagging slots driven twice. The chain's
wires carry ``(* keep *)``, so that ABC keeps one OR3 per bit and column instead of a tree
(``build/yreka_adf/1_synth.v``: ``u_merge.chain_data`` bits driven by OR3 cells whose inputs
are the column's two ``xb_data`` pins and the previous column's bus).

Functional checks on the new RTL (``make ci-function-yreka_adf``, commit 113c933): lock,
design, bench (16 runs), coverage and mutants pass.

Trial global routes of the placed top, three threads, 4 extra rounds at most, overflow allowed
(``flow/yreka_adf/global_route.tcl`` records the choice):

::

  derating                      M2       M3       M4       M5       M6      M7   overflow
  0.25 M2-M3, 0.15 M4-M7      56.74%   16.23%   41.08%   11.74%   16.86%  0.03%      0
  0.5 M2, 0.3 M3, 0.1 M4-M7   55.96%   17.34%   54.26%   12.41%   21.20%  0.04%      0

Against the tree-shaped merge (62,556 overflow with 0.25 / 0.15), the spine now fits with the
derating, and the second setting moves a third of the M2 demand up to M4 and M6.

Route stage of the top on that setting (clock stage on the bank's clock-stage views of commit
78645f1, four threads, run by hand outside make since the bank was being rebuilt):

::

  report: setup WNS -14.2 ps, TNS -53.4 ps after global_route
  report: setup WNS 19.3 ps, TNS 0.0 ps after global_route_repair_1
  report: setup WNS 9.4 ps, TNS 0.0 ps after global_route_repair_2
  report: global_route SS setup WNS 9.4 TNS 0.0, hold WNS 27.4 TNS 0.0 ps
  report: global_route FF setup WNS 160.3 TNS 0.0, hold WNS 8.9 TNS 0.0 ps

Route stage of the top (this round)
-----------------------------------

On the bank's clock-stage views of commit ca32b3b, the top's route stage (commit cf4d820, 6
threads) read after global route and two rounds of repair:

::

  report: setup WNS -33.0 ps, TNS -87.4 ps after global_route
  report: setup WNS 9.8 ps, TNS 0.0 ps after global_route_repair_1
  report: setup WNS 20.6 ps, TNS 0.0 ps after global_route_repair_2
    SS  setup +20.6 ps, TNS 0, hold +25.4 ps
    FF  setup +165.3 ps, TNS 0, hold -1.6 ps, TNS -1.6 ps

The routing stage was then split in two (global route saved as ``6_global.odb``, detailed route
from it), and this global route was kept for the new stage, since its commands had not changed.
The router's first pass took 68 minutes on six threads and left 14,331 markers (M4 shorts 1,322
and spacing 1,233, M2 end-of-line keep-out 2,233); the second pass had covered a fifth of the die
after 33 minutes and was stopped. A one-pass run on seven threads was stopped at 70% when the
route stage's wire-length fault came to light (see ``bank-route-density``), since it would have
stopped the same way. No routed top database exists yet.
