Yreka-ADF design review
=======================

The plan of the block was reviewed against the requirements before any design work, by reviewers
who had no part in it. Each finding was shown with a concrete failing case, and the plan was fixed
before the specification was written, so the specification already carries every fix below. The
last column gives what the covering runs have shown so far, and what has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 9 26 24 24 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - The overhead words, format maps and staging buffers sit behind clock gates that open only
       on a write, and resets are synchronous. A core reset without a write never clocks them, so
       an enabled table stays enabled and a hit after reset returns data with ``op_error`` low. At
       power-up the words stay X.
     - Every clock gate's enable includes its domain's reset.
     - Bench run r1: a core reset alone in mid-traffic with tables enabled, then a hit on each
       formerly enabled table gives no bytes and ``op_error``. Four-state reset simulation.
     - r1 passes on the RTL. The four-state reset simulation (``scripts/reset_xcheck.sh``, in
       CI) passes on the RTL from all-X: no control output is unknown after reset.
   * - R2
     - high
     - A configuration reset alone drops the request while the core side still holds a queued row
       write. The first access after the reset raises the request again and the late acknowledge
       of the old write answers it, so a status read returns stale data with OKAY, or an overhead
       write is lost.
     - The core side shows a busy level from taking a request until its acknowledge falls. After a
       configuration reset the slave holds every READY low until that level is low. The access in
       flight completes without an AXI response.
     - Bench run r2: a configuration reset while a row write waits for an idle slot, then a status
       read and an overhead write in the first cycle after the reset.
     - r2 passes on the RTL.
   * - R3
     - medium
     - A row access waits for a cycle in which its bank has no lookup. Under the sustained
       workload every bank is read every cycle, so that access and every later one wait forever.
     - A row access that finds no idle slot within 4,096 core cycles ends with SLVERR, leaves the
       row unchanged and sets STATUS bit 4.
     - Bench run r3: a row write during the all-banks workload ends with SLVERR after the limit,
       the row is unchanged, the bit is set, and the next access works.
     - r3 passes on the RTL, on banks 1 to 4 and 7.
   * - R4
     - medium
     - The kit's flow lists SDF scan flops and ICG clock gates as don't-use, and the technology
       set-up may only remove or tighten, yet the plan uses both.
     - No change of structure. The project's own don't-use list, scripted from the kit's Liberty,
       keeps them out of synthesis and repair. Only the scan stage and the clock-gate wrapper place
       them, so the set-up removes cells and adds none.
     - First synthesis: no SDF or ICG cell outside the clock-gate wrapper. Scan shift simulation
       through every chain. Floorplan and scan check in CI.
     - The floorplan check finds no SDF or ICG cell outside the wrapper in the bank's
       synthesized netlist (176 wrapper gates). The scan shift simulation passes on both placed
       netlists, every chain with the length and inversion that the trace gives (bank 75 s, top
       with its banks 274 s), and CI runs the chain check and the shift simulation on the bank
       as its CI placement stitches it. On the bank's final netlist the shift simulation passes,
       four chains of 818 (``make scan-shift-adf_bank``, flow of 0aea5c4), and on the top's
       final netlist with its banks', 40 chains and 31,040 flops (``make
       scan-shift-yreka_adf``).
   * - R5
     - medium
     - The kit's SRAM model ORs each write into the old row. A row written as all ones and
       rewritten with one bit set still reads all ones. The model also gives X on the read data of
       the three SRAMs not read.
     - The project's own model of the macro overwrites, keeps the kit's pins and is the only one
       simulated. Read data is chosen by a registered SRAM index and never ORed.
     - Bench run r5: a row rewritten with fewer ones, then a lookup and a read-back. Gate-level
       runs in sign-off.
     - r5 passes on the RTL and on the synthesized netlists of both levels, and on the final
       netlists: the bank's sign-off run (3f8fb5d) and a whole run of the top stopped after its
       gate-level item had passed (24 of 24 at each level).
   * - R6
     - medium
     - Decoding the format in stage 5 and carrying 1,088 one-hot selects through stages 5 and 6
       gives a bank about 4,600 flops, more than four chains of 1,000 hold, and costs about
       560 um2 of the bank's 5,660 um2 of placeable area.
     - The 320 encoded bits are carried and decoded inside stage 7. The bank's scan width is fixed
       from the first synthesis so that no chain exceeds 1,000 flops.
     - First synthesis cell and flop counts per bank. Scan shift simulation through every chain.
       Chain lengths in the floorplan and scan check.
     - First synthesis: 3,223 flops per bank, so four chains of at most 806. The placed bank has
       chains of 805 and 806 flops and the top's own chains 681 and 682 (core_clk) and 94
       (cfg_clk), and the chain check and shift simulation pass on both placed netlists.
   * - R7
     - medium
     - A bank with no lookup row in a packet's slot, or one that serves an AXI row read there,
       still drives its last format's valids and the row it read, so the OR merge corrupts the
       packet and raises a false collision.
     - A request-valid bit travels from request select to the slice, and a slice drives zero
       unless it holds a lookup row.
     - Bench run r7: packets that leave banks idle while those banks serve AXI row reads. The bytes
       match the model and ``op_error`` stays low.
     - r7 passes on the RTL.
   * - R8
     - medium
     - The single merge stage carried the westmost slice about 470 um through four OR columns,
       the per-slot collision update and a 64-slot OR into ``op_error``, about 640 ps at SS against
       545 ps outside the bank.
     - The merge takes two stages, the merged bus and collision flags registered near the east
       end, then ``op_error`` and the port registers. Latency is nine. The bank's ``xb_`` outputs
       get 75% of the period outside.
     - Placed timing at SS in the trial runs. The bench latency figure, held to nine by the
       limits.
     - Placed at SS: bank WNS +57.3 ps, top +47.6 ps (trial netlist); after scan stitching
       +60.5 and +57.6 ps. With the merge built as a chain of column ORs (commit 113c933) and the
       bank's registered read select (ca32b3b): bank +66.3 ps, top +60.3 ps placed, and the
       top +20.6 ps after global route and repair. Routed and extracted, the bank's sign-off
       run passes every slack item at SS, TT and FF in both modes (3f8fb5d); the top, extracted
       on the bank's clock-stage views, misses SS setup by 36.0 ps on bank 0's ``xb_data`` into
       the merge (6 endpoints, route stage report); its sign-off slack with the routed bank's
       views misses by 23.5 ps on 2 endpoints of that path (whole run at 587fa3b), and flat
       timing meets it by 12.96 ps. Bench latency 9 in every run.
   * - R9
     - medium (reported high)
     - The header vector and ``op_`` segment figures left out clock-to-output and setup at SS
       (about 100 and 40 ps), so the middle segment has about 740 ps and not 830. The reviewer
       also charged the tree's delay to the east end against the output budgets.
     - Figures corrected. Port budgets count from the mean clock arrival at the port registers,
       so the tree's delay is not charged, but every port register must sit within 30 ps of that
       mean.
     - Placed timing at SS in the trial runs. Sign-off slack and clock checks on the first full
       run.
     - Placed port paths meet at SS with ideal clocks. The top's clock stage puts the port
       registers of each edge on taps of their own: on a trial copy of the placed top they sat
       15.1 ps before to 20.0 ps after their mean at SS, and 10.7 ps before to 17.3 ps after
       at FF. The top's whole sign-off run (587fa3b) passes its clocks check, with the port
       registers' skew at 29.6 ps against 30.
   * - R10
     - low
     - Two 98 um bank rows, a 100 um spine and two edge channels give 304 to 308 um, not the 300 um
       first stated.
     - The die is stated as about 510 x 305 um (1.67:1).
     - Floorplan script and the die area at RTL freeze.
     - Floorplan script: die 509.76 x 309.15 um (1.65:1), 157,592.3 um2 at RTL freeze, which
       is declared in the specification (Outline at 53% utilization) with the derivation.

Second reading
--------------

A second reading of the plan, made once the RTL and the testbench stood, worked four more cases
through it. None needed a change of the design. The third needed a rule for software, which is
now in Yreka-ADF interface, Ordering.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Case
     - Covered by
     - Result
   * - A row write that times out must leave the row unchanged. The bank counts the limit
       itself, and a slot that comes exactly at the limit still serves the write, so the top's
       answer must follow what the bank did.
     - Run row_timeout: a row write on banks 0, 6 and 5 under the workload, with the only idle
       slot one cycle before the last usable one, at it and one cycle after it. The answer is
       checked against a read-back and a lookup of the row. Run r3 runs out the timers of the
       other five banks.
     - Passes on the RTL. The first two end with OKAY and the row written, the third with
       SLVERR and the row unchanged.
   * - Conflicts are settled bank by bank. With result 0 on bank 3, result 1 on banks 0 to 3 and
       result 2 on bank 1, result 1 keeps banks 0 to 2 and result 2 reads nothing. A result
       rejected for its table or its range claims no bank.
     - Run conflicts: five conflict sets and six with rejected results, each checked against a
       packet worked out by hand as well as against the model.
     - Passes on the RTL.
   * - A format is ten AXI words and each takes effect on its own, so a live format rewritten in
       place gives packets with old and new slots mixed.
     - Run format_swap: a four-bank table switched to a spare format four times under full
       traffic, then a live format rewritten with partial writes, every packet checked whole.
     - Passes on the RTL. Around each switch, one packet had the old format and the next five
       the new one.
   * - The top's IR-drop analysis must count each bank at its own power and not at a default.
     - Sign-off IR check of the top, which takes each bank's power from the bank's own sign-off
       run on the top's workload.
     - Nothing to test in the testbench. The bank's own ir check passes on its routed layout
       (3f8fb5d); the top's was running when this table was written.
