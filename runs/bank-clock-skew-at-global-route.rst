Bank: where the hold buffers of global-route repair come from
=============================================================

The bank's global-route stage (commit ca32b3b, 8 threads) ends with 23,226 cells against the
clock stage's 20,159, and 4,823 cells named ``hold*`` in all (1,937 after the tree). The
configuration rows, the densest bins of the router's marker map, hold 763 of them. These
figures come from scripts run on ``5_clock.odb`` (placement estimate) and ``6_global.odb``
(the global route's parasitics) of that commit, in the flow's own session set-up
(``flow/lib/session.tcl``, SS and FF loaded, ``set_project_rc``).

Where the hold cells end
------------------------

Each hold cell traced forward through buffers to the first cell that is not a buffer:

::

  2,512  ends on combinational logic (mostly the format select in front of row_format)
    753  D of row_format
    542  SRAM wd_in
    160  D of u_select.req_row_q
    313  SI of scan flops (format_map, aligned_format, row_format, ...)
    108  D of u_config.cfg_wdata_q
    435  others (SRAM addr_in 35, select and configuration registers)

Clock arrivals, clock stage against global route
------------------------------------------------

Arrival of the clock at every scan flop (3,272), SS, max rise:

::

  clock stage     min 280.3  mean 308.1  max 346.0 ps
  global route    min 285.7  mean 326.4  max 406.2 ps
  rise per flop   0-10 ps: 2,221   10-20: 465   20-40: 29   40-60: 266   60-80: 287

The 575 flops that arrive 40 ps or more later sit behind a few branch nets that cross an
SRAM. ``clknet_3_7__leaf_core_clk_regs`` runs from its buffer in the middle column (72.6,
71.0 um) over SRAM 2 to nine leaf buffers in the east channel (x 93 to 100 um, y 56 to 92 um).
Its wire capacitance is 11.9 fF on the placement estimate and 25.6 fF on its global route
(M4 50.7 um, M5 122.0 um, M6 19.9 um of guides), and the stage from it through
``clkbuf_leaf_18_core_clk_regs`` takes 57.2 ps on the estimate and 138.1 ps on the route. Over
all 661 clock nets the wire capacitance grows by 21% (1,721 to 2,084 fF); the nets that
double are the ones crossing an SRAM, where the macro blocks M1 to M4 and a horizontal wire
has only M6. The leaf nets themselves change by a few picoseconds.

The SRAMs' clocks move the same way: SRAM 0 and SRAM 3 arrive 57 and 77 ps later on the
route (393.0 and 409.7 ps), and their write-data inputs need 50 ps of hold on top, which is
where the 542 hold cells on ``wd_in`` come from.

So the tree is balanced on estimates that miss the length of its SRAM-crossing branches by up
to half, the skew that appears at global route (FF hold skew -78.8 ps at the clock stage,
-143.3 ps on the route, ``report_clock_skew``) is repaired with data-path delay, and those
cells crowd the rows where the late and early branches meet.

The cure tried first
--------------------

The global-route stage now splits every clock net whose routed wire to a load is slower than
25 ps at SS: a buffer of the driver's size goes to the centre of the loads beyond half the worst
wire delay and drives them, so that the SRAM crossing becomes one point-to-point wire
(``flow/stages/clock_balance.tcl``). On the same clock-stage database (commit 0aea5c4,
``make groute-adf_bank``, 8 threads; a 4-thread trial in a scratch tree gave the same figures),
five nets were split, and a byte-lane net with one far load was left
(``reports/clock_split.rpt``):

::

  clknet_2_3__leaf_core_clk        42.2 ps   BUFx24 drives 3 at 95.5, 85.5 um
  clknet_3_7__leaf_core_clk_regs   48.1 ps   BUFx24 drives 9 at 98.2, 74.5 um
  clknet_3_2__leaf_core_clk_regs   89.5 ps   BUFx24 drives 9 at 23.6, 75.0 um
  clknet_1_1__leaf_..._byte_clk    73.2 ps   BUFx4 drives 2 at 94.3, 64.9 um
  clknet_2_0__leaf_core_clk        35.5 ps   BUFx24 drives 4 at 25.3, 67.9 um

  clock at registers, SS    before: 286.1 to 431.5 ps, mean 327.9
                            after:  286.1 to 359.8 ps, mean 320.6

and the two repair rounds that follow ended far better than without the split:

.. list-table::
   :header-rows: 1

   * - Global route, bank
     - SS setup WNS
     - SS hold
     - FF hold WNS (TNS)
     - hold cells
     - of them in the configuration rows
   * - ca32b3b, no split
     - -55.8 ps
     - -4.3 ps
     - -29.9 ps (-444.1)
     - 4,823
     - 763
   * - 0aea5c4, five clock nets split
     - +21.3 ps
     - +29.3 ps
     - +5.9 ps (0)
     - 3,434
     - 583

FF hold ends 4 ps under the stage's 10 ps margin but with no negative endpoint. Not tried:
a bank tree whose SRAM crossings are point-to-point at its top by construction (one tap per
channel, as the top builds its trunk), which would let the clock stage see the same skew.
