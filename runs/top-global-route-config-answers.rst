Top placement and trial global route: configuration answers
===========================================================

The first placement of ``yreka_adf`` with the bank's abstract met setup at SS with placement
wire estimates (+54.9 ps, TNS 0). A trial global route (``flow/yreka_adf/congestion.tcl``,
M2 to M7) had no overflow after six extra iterations, with usage M2 55%, M3 18%, M4 41%,
M5 10%, M6 28% and M7 1.2%, and 2.05 m of wire. With global-route parasitics the same
database read:

.. code-block:: text

   worst slack max -101.4
   tns max -1540

Every failing path carried bank 3's ``cfg_ack`` and ``cfg_rdata`` about 400 um along the
spine to the configuration bridge at the west end, through the OR of the eight answers and
the response mux, in one core cycle. We registered the ORed answer in the spine
(``adf_cfg_bridge``, commit dfd40d7), so an answer now takes one more core cycle, which the
AXI handshake absorbs.

The second trial route (commit dfd40d7) moved the miss to the other direction:

.. code-block:: text

   Startpoint: cfg_addr[0]_reg
   Endpoint: g_bank[3].u_bank (rising edge-triggered flip-flop clocked by core_clk)
                 1086.8  361.9  910.6 ^ g_bank[3].u_bank/cfg_addr[0] (adf_bank)
                              -118.5   slack (VIOLATED)

The configuration bus left the bridge's access registers at the west end and reached banks 3
and 7 in one cycle, with a last wire of 362 ps. We registered the whole bus once more
(commit 699003f), so the placer can put that copy mid-spine. The first version of that change
also delayed the data that the top's own registers are written with, and the bench's r7 and
random runs failed on it (a packet's table read as disabled) until the top's writes were given
the undelayed access data. All bench runs pass on commit 699003f.

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed WNS (ps)
     - Trial route WNS (ps)
     - Trial route TNS (ps)
     - Overflow
   * - before dfd40d7
     - +54.9
     - -101.4
     - -1,540
     - 0
   * - dfd40d7
     - +47.6
     - -118.5
     - -234.9
     - 0
   * - 699003f
     - +60.3
     - -38.8
     - -146.0
     - 0

The remaining misses at the trial route are wire paths along the spine: bank 0's
``xb_byte_valid`` to the merge registers at the east end (-38.8 ps, an OR2 driving the last
long wire with 217 ps), the configuration bus to bank 3 (-31.3 ps) and ``req_valid`` to bank 3
(-22.2 ps). Placement repair sized them against placement estimates only. They are left to the
repair after global routing in the next stage. Usage at the trial route was 26.8% of all
resources, with no overflow.

The two header-vector stages came out in the middle of the die (mean x of 262 and 266 um)
rather than at the west and east pins, because placement met timing without pulling them
apart. Placement regions for them fenced the port buffers out of the west end, and detailed
placement then failed on 90 cells, so they were taken out again. This is open for the clock
tree stage, where the port registers must sit within 30 ps of their mean arrival.
