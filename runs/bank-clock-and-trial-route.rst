Bank clock tree and first route attempt
=======================================

The first clock-tree run of ``adf_bank`` (``flow/stages/clock.tcl`` on the placed database of
commit b4405f2) took the SRAM clock pins off the clock net, built the register tree, and hung
each SRAM on the nearest leaf. The tree builder splits the clock into a tree for the 176 clock
gates and one for the 1,906 other registers, and the first leaf match also took clock-gate
leaves. The SRAMs were then clocked at 105 to 180 ps against 313 to 336 ps at the flops, and one
SRAM clock pin, 41.9 um from a leaf that it shared with another SRAM, had 103.4 ps of slew. We
now take only register-tree leaves and never share one between SRAMs: every SRAM is 8.7 to
16.1 um from its leaf and the worst sink slew at SS is 54.1 ps.

That fix clocks the SRAMs last (338 ps), so their inputs, which need 50 ps of hold, took most
of the hold buffers: 1,998 against 1,210 before. Tapping each SRAM one level above the leaves
would clock it about 40 ps earlier; it has not been run.

.. list-table::
   :header-rows: 1

   * - After the clock stage
     - SS
     - FF
   * - Setup WNS / TNS (ps)
     - +43.1 / 0
     - +116.6 / 0
   * - Hold WNS / TNS (ps)
     - +25.1 / 0
     - +6.9 / 0
   * - Insertion at flops and SRAMs (ps)
     - 289.1 to 338.2
     - 136.5 to 176.1
   * - Skew, clock-gate pins left out (ps)
     - 49.1
     - 39.6

Cells rose from 17,417 to 20,204 and utilization from 53.0% to 61.5%. FF hold (+6.9 ps) is
under the 10 ps hold margin.

The first global route with the platform's adjustment of 0.25 on every layer needed 30 extra
rounds and 7 minutes, loaded M3 to 62.9% and M4 to M6 to only 28 to 38%, and read -226.5 ps of
setup, led by an OA222 that took 546 ps on a detoured net. With 0.15 on M4 to M6 and 0.25 kept
on M2 and M3, it took two rounds and 40 s, with no overflow, 262,772 um of wire, and setup at
SS of +22.6 ps (hold +25.0 ps at SS, +9.9 ps at FF). Detailed routing was stopped after 47
minutes, 80% into its first pass with 10,826 violations on a machine loaded to 17 threads on 15
cores, so there is no DRC, antenna or extracted figure yet. Two nets span the whole bank,
``scan_si_low`` (3,224 pins, the scan inputs tied low until the chains are stitched) and
``scan_en`` (3,400 pins); whether they slow the router has not been measured.
