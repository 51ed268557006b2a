Yreka-ADF integration notes
===========================

Yreka-ADF is a hard block of about 510 x 305 um that sits between the match unit and the ALU array
of one match-action stage. Everything it receives enters on its west edge and everything it sends
leaves on its east edge, so it drops into the stage's data flow without turning any signal around.
Every port is registered inside the block. The ports, the register map and the behaviour at the
ports are defined in the Yreka-ADF interface document, and these notes cover what the chip team
needs to place, clock, reset, test and power the block.

Outline and pins
----------------

The outline is long west to east: 509.76 x 309.15 um (1.65:1) in the current floorplan, which
joins the limits at RTL freeze. The pins sit on M4 and M6 in the middle 100 um of the west and
east edges, in front of the block's spine. No pin is on the north or south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Edge
     - Ports
     - Pins
     - Clock
   * - West
     - ``mr_valid``, ``mr_hit``, ``mr_ptr``, ``mr_table``
     - 101
     - ``core_clk``
   * - West
     - ``hv_in[1279:0]``
     - 1,280
     - ``core_clk``
   * - West
     - ``s_axi_*``
     - 114
     - ``cfg_clk``
   * - West
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - 4
     -
   * - West
     - ``scan_en``, ``scan_in[39:0]``
     - 41
     -
   * - East
     - ``op_valid``, ``op_data``, ``op_byte_valid``, ``op_error``
     - 578
     - ``core_clk``
   * - East
     - ``hv_out[1279:0]``
     - 1,280
     - ``core_clk``
   * - East
     - ``scan_out[39:0]``
     - 40
     -

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps) and ``cfg_clk`` at 550 MHz (1,818 ps). Both must come from
one source, with ``cfg_clk`` divided by two from ``core_clk`` outside the block and the rising
edges aligned at the block's pins. Both enter on the west edge at the spine. The block times every
path between them as a synchronous path of one core period, with no synchronizer, so any offset
between the two edges at the pins comes straight off that slack. The chip team must tell us the
offset that its clock tree leaves, and we carry it into the constraints.

In shift mode both clocks run at 10 ns (100 MHz).

Resets
------

There is one reset per clock domain, ``core_rst_n`` and ``cfg_rst_n``. Both are active low and
synchronous, and each must be held low for at least 8 cycles of its own clock. Each is registered
at the port and timed like any other input, so it must be driven from a flop on its own clock,
both when it is asserted and when it is released.

Either reset can be applied alone. A core reset disables every table and clears the format maps
and status, but keeps the SRAM contents, so software must write the formats and overhead words
again before lookups give data. A configuration reset touches only the AXI4-Lite slave, and
lookups go on. The cycle-by-cycle outcome of each is in Yreka-ADF interface, Resets.

Configuration port
------------------

The configuration port is an AXI4-Lite slave on ``cfg_clk`` with 16-bit addresses and 32-bit data,
without AWPROT and ARPROT. It handles one access at a time. The 64 KB map holds the 16 overhead
words, STATUS, ERROR_COUNT, INFO and one 4 KB window per bank (Yreka-ADF interface, Register map).

A table is normally brought up in this order:

#. Write each row into the bank's STAGE words, then write ROW_CMD with the write bit set, once for
   each row.
#. Write the extraction format in every bank of the table's stripe.
#. Write the overhead word with ``enable`` set, last.

Rows are written in cycles that lookups leave idle. A row command that finds no idle cycle within
4,096 core cycles ends with SLVERR, so writes to a bank that is read every cycle must be retried
when traffic allows. Which packets see a new overhead word, format or row is in Yreka-ADF
interface, Ordering.

Scan
----

The block has two modes. In functional mode ``scan_en`` must be held low. In shift mode
``scan_en`` is high and both clocks run at 10 ns. There are 40 chains, each of at most 1,000 flops
and each on one clock. Chain 39 is on ``cfg_clk`` and the others on ``core_clk``, and the full
numbering is in Yreka-ADF interface, Scan. The scan inputs enter on the west edge and the outputs
leave on the east edge.

Port timing
-----------

These are the budgets outside the block, from the specification's limits. They count from the mean
clock arrival at the block's port registers. The block's Liberty views give the arcs from its
clock pins with the insertion delay included. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and every output to see 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - Outside
     - Direction
   * - ``mr_*``
     - ``core_clk``
     - 410 ps
     - input
   * - ``hv_in``
     - ``core_clk``
     - 360 ps
     - input
   * - ``s_axi_*``
     - ``cfg_clk``
     - 900 ps
     - input and output
   * - ``op_*``
     - ``core_clk``
     - 455 ps
     - output
   * - ``hv_out``
     - ``core_clk``
     - 320 ps
     - output
   * - resets, ``scan_en``, scan
     - own clock
     - 454.5 ps
     - input and output
   * - every port in shift mode
     - own clock
     - 5 ns
     - input and output

Power
-----

The block has one supply pair, VDD and VSS, at the kit's 0.7 V nominal. Its top level carries
power only on M8 and M9 and is fed at the chip's bump sites on M9. The floorplan places 60 bumps
a rail on a 50 um pitch: VDD columns at x = 23.58 + 50i um and VSS columns at x = 51.08 + 50i um
(i = 0 to 9), rows at y = 29.57 + 50j um (j = 0 to 5), each bump a 16 um pad over three M9
straps of its rail. The drop has not been analysed at these sites yet. The static drop is at most 2.5% per rail from the bumps to any cell. Of that,
1.8% is for the top's grid from the bumps to the bank pins and top cells and 0.7% is inside each
bank. The chip's own drop before the bumps is not part of this budget. The SRAMs are counted at 3
mW each, 32 in all.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Use in the block
   * - M1 to M6
     - Signals and supplies in the banks, signals in the spine.
   * - M7
     - Top signals, and straps onto the banks' M6.
   * - M8, M9
     - Power only.

The block uses every signal layer over its whole outline, so chip signals must route around it.
