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
(``adf_cfg_bridge``), so an answer now takes one more core cycle, which the AXI handshake
absorbs. The bench runs all pass after the change.

The two header-vector stages came out in the middle of the die (mean x of 262 and 266 um)
rather than at the west and east pins, because placement met timing without pulling them
apart. Placement regions for them fenced the port buffers out of the west end, and detailed
placement then failed on 90 cells, so they were taken out again. This is open for the clock
tree stage, where the port registers must sit within 30 ps of their mean arrival.
