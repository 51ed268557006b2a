Yreka-ADF integration notes
===========================

Yreka-ADF is a hard block of 509.76 x 309.15 um that sits between the match unit and the ALU
array of one match-action stage. Everything it receives enters on its west edge and everything
it sends leaves on its east edge, so it drops into the stage's data flow without turning any
signal around. Every port is registered inside the block. The ports, the register map and the
behaviour at the ports are defined in the Yreka-ADF interface document. These notes cover what
the chip team needs to place, clock, reset, power and test the block, and which views it gets.

Outline and orientation
-----------------------

The block is long west to east (1.65:1). It is designed to be placed at R0, with its match
results and header vector coming in on the west edge and the operand bus and header vector
leaving on the east edge. A mirror about the x axis (MX) keeps the edges and only reverses the
pin order along them. Any turn by 90 degrees puts the pins on the wrong layers, since they sit
on the horizontal layers M4 and M6, and is not supported.

The pins sit on M4 and M6 in the middle of the west and east edges, in front of the block's
spine, on every second track of each layer. No pin is on the north or south edge. The tables
below are generated from the top's final database by ``scripts/pin_map.tcl`` (``make
pin-map``) and give the pins of each edge and layer and the order of the port groups.

.. include:: generated/pins_yreka_adf.rst

The block uses every signal layer up to M7 over its whole outline, and M8 and M9 for its own
grid, so chip signals must route around it.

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
     - Power only. The M9 straps are the block's supply pins.

Bank partitions
---------------

The block holds eight copies of the hardened bank ``adf_bank`` (120.96 x 99.36 um), placed by
``flow/yreka_adf/floorplan.tcl``. Banks 0 to 3 run west to east in the north row, upright, and
banks 4 to 7 in the south row, mirrored about the x axis, so that every bank's pin edge faces
the spine between the rows. The banks are fixed in the top's layout and the chip team places
only the top. The table is of interest for reading the top's netlist, SPEF and GDS, where the
instance names appear.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Instance
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - ``g_bank[0].u_bank``
     - 5.184
     - 204.660
     - R0
   * - ``g_bank[1].u_bank``
     - 131.328
     - 204.660
     - R0
   * - ``g_bank[2].u_bank``
     - 257.472
     - 204.660
     - R0
   * - ``g_bank[3].u_bank``
     - 383.616
     - 204.660
     - R0
   * - ``g_bank[4].u_bank``
     - 5.184
     - 5.130
     - MX
   * - ``g_bank[5].u_bank``
     - 131.328
     - 5.130
     - MX
   * - ``g_bank[6].u_bank``
     - 257.472
     - 5.130
     - MX
   * - ``g_bank[7].u_bank``
     - 383.616
     - 5.130
     - MX

The origins are those of the final database (``build/yreka_adf/6_final.def``). An MX instance's
origin is its lower left corner after mirroring, as in DEF (``FS``). The bank's own pins, all
on its spine edge, are listed below from its final database.

.. include:: generated/pins_adf_bank.rst

Power
-----

The block has one supply pair, VDD and VSS, at the kit's 0.7 V nominal. It is fed at the chip's
bump sites on M9 and at no other point. The feed points are those of the sign-off
configuration (``signoff/yreka_adf.bumps.toml``, written by ``flow/yreka_adf/power.tcl``).
Each rail has 60 bumps on a 50 um grid, each a pad of about 16 um over three M9 straps of its
rail.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - VDD
     - 23.58 + 50i, i = 0 to 9
     - 29.57 + 50j, j = 0 to 5
   * - VSS
     - 51.08 + 50i, i = 0 to 9
     - 29.57 + 50j, j = 0 to 5

Below the bumps the grid is made by the levels' own power scripts.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Level
     - Layer
     - Straps
   * - Top
     - M9
     - 1.6 um wide, each rail every 5 um, VDD and VSS alternating (the supply pins)
   * - Top
     - M8
     - 1.6 um wide on a 5 um pitch
   * - Top
     - M7
     - 0.544 um wide on a 10.8 um pitch, over the spine and onto the banks' M6 straps
   * - Top
     - M5, M6
     - 0.12 um and 0.288 um wide on a 5.4 um pitch, where the spine has rows
   * - Bank
     - M6
     - 0.288 um wide on an 8.64 um pitch (the bank's supply pins)
   * - Bank
     - M5
     - 0.12 um wide on a 2.16 um pitch, over the SRAMs and the logic
   * - Both
     - M1, M2
     - Rails of the cell rows

The top's straps are defined in ``flow/yreka_adf/power.tcl`` and the bank's in
``flow/adf_bank/power.tcl``. The static drop is at most 2.5% per rail from the bumps to any cell,
measured at TT on the workload's activity with each of the 32 SRAMs at 3 mW. The drops of the two
levels add, so the specification shares the limit out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Share
     - Limit at 0.7 V
     - Final run
   * - Bumps to the bank pins and top cells
     - 1.8%
     - 12.6 mV
     - 1.762% (12.3 mV) VDD, 1.540% VSS
   * - Inside a bank
     - 0.7%
     - 4.9 mV
     - 0.235% VDD, 0.248% VSS

The chip's own drop before the bumps is not part of this budget. The block's power at TT on the
sustained workload is 290.1 mW, 247.8 mW of it in the banks.
The final-run figures in this document come from the sign-off runs of the fifth build
(``runs/fifth-build.rst``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - Clock
     - Functional
     - Shift
     - Drives
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - The lookup pipeline, the banks and the core side of the configuration handshake.
   * - ``cfg_clk``
     - 1,818 ps (550 MHz)
     - 10 ns
     - The AXI4-Lite slave and the cfg side of the handshake.

``cfg_clk`` must be ``core_clk`` divided by two outside the block, from the same source, with
the rising edges aligned at the block's pins. Both enter on the west edge at the spine. The
block times every path between them as a synchronous path of one core period, with no
synchronizer, so any offset between the two edges at the pins comes straight off that slack.
The chip team must tell us the offset that its clock tree leaves, and we carry it into the
constraints.

Inside the block ``core_clk`` runs on a trunk along the spine, with taps at each bank column and
at both port register groups, and ``cfg_clk`` has a small tree matched to it at the bridge. The
clock pins' insertion delay at each corner is in the block's Liberty views
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk`` and ``cfg_clk``). At SS
the ``core_clk`` insertion is 320 to 343 ps and the ``cfg_clk`` insertion 491 to 510 ps (rising
edge, minimum and maximum clock tree path).

Resets and sequencing
---------------------

There is one reset per clock domain, ``core_rst_n`` and ``cfg_rst_n``. Both are active low and
synchronous, and each must be held low for at least 8 cycles of its own clock with the clock
running. Each is registered at the port and timed like any other input, so it must be driven
from a flop on its own clock, both when it is asserted and when it is released.

At power-up both clocks must run and both resets must be low. Once both resets have ended, the
AXI4-Lite port accepts accesses, and every table is disabled until software enables it. A table is brought up in this order:

#. Write each row into the bank's STAGE words, then write ROW_CMD with the write bit set, once
   for each row.
#. Write the extraction format in every bank of the table's stripe.
#. Write the overhead word with ``enable`` set, last.

Either reset can also be applied alone. A core reset disables every table and clears the format
maps and status but keeps the SRAM contents, so software must write the formats and overhead
words again before lookups give data. A configuration reset touches only the AXI4-Lite slave,
and lookups go on. The cycle-by-cycle outcome of each, and of an access in the first cycle
after each reset, is in Yreka-ADF interface, Resets.

Rows are written in cycles that lookups leave idle. A row command that finds no idle cycle
within 4,096 core cycles ends with SLVERR, so writes to a bank that is read every cycle must be
retried when traffic allows. Which packets see a new overhead word, format or row is in
Yreka-ADF interface, Ordering.

Port budgets
------------

The block has two modes, and each has its own SDC (``constraints/yreka_adf.func.sdc`` and
``constraints/yreka_adf.shift.sdc``). The budgets are the time that the chip may take outside
the block, from the specification's limits. They count from the mean clock arrival at the
block's port registers, so the block's clock insertion is not charged to them. Every port
register must sit within 30 ps of that mean, which sign-off checks. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and every output to see 5 fF. The block's Liberty views give every pin a
``max_transition`` of 320 ps, the limit of the kit's buffer library: the chip must deliver each
input within it, and an output's transition tables bound the load that the chip may hang on
it. The block's inputs lead to port or hold buffers, whose slew its own sign-off read with the
BUFx2 at the pin, so a slower input costs slew and delay inside the block that its views do
not show.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Clock
     - Functional
     - Shift
     - Direction
   * - ``mr_*``
     - ``core_clk``
     - 410 ps
     - 5 ns
     - input
   * - ``hv_in``
     - ``core_clk``
     - 360 ps
     - 5 ns
     - input
   * - ``s_axi_*``
     - ``cfg_clk``
     - 900 ps
     - 5 ns
     - input and output
   * - ``op_*``
     - ``core_clk``
     - 455 ps
     - 5 ns
     - output
   * - ``hv_out``
     - ``core_clk``
     - 320 ps
     - 5 ns
     - output
   * - ``core_rst_n``, ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 454.5 ps
     - 5 ns
     - input and output
   * - ``cfg_rst_n``, ``scan_in[39]``, ``scan_out[39]``
     - ``cfg_clk``
     - 454.5 ps
     - 5 ns
     - input and output

Functional mode holds ``scan_en`` low by case analysis and shift mode holds it high. Both SDC
files set the port delays against the mean register arrival through the sign-off installation's
clock-arrival procedures, which they source by their installed path. A chip flow without them
takes the budgets from this table. The block's slack at these budgets on its final run is
+20.1 ps for setup at SS and +9.8 ps for hold at FF.

Scan
----

In functional mode ``scan_en`` must be held low. In shift mode ``scan_en`` is high and both
clocks run at 10 ns. There are 40 chains, each of at most 1,000 flops and each on one clock, and
every flop of the block is on one of them. Chains 4b to 4b + 3 pass through bank b, chains 32
to 38 are the top's ``core_clk`` chains and chain 39 is its ``cfg_clk`` chain. The scan inputs
enter on the west edge and the outputs leave on the east edge. Every scan port is gated by
``scan_en`` inside the block, so in functional mode every scan output is 0 and the scan inputs
are ignored.

The flops are SDFH, which have only an inverted output, so a chain inverts its data once for
each flop. Chains 0 to 31 have 818 flops each and pass data
true, chains 32, 33, 35 and 37 have 681 and invert, chains 34, 36 and 38 have 682 and pass data
true, and chain 39 has 94 and passes data true. These come from the shift simulation of the final
netlists (``scripts/scan_shift.py``).

Hand-off views
--------------

``make views`` builds both levels to their final database if needed and collects the views in
``build/views/yreka_adf/`` and ``build/views/adf_bank/``, each with ``manifest.txt`` and
``SHA256SUMS``. The manifest gives for every file its source, the flow stage and run that wrote
it, the commit of the checkout and its sha256. ``make views-readback`` reads the views back as
integration does.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/views/yreka_adf/``
     - Contents
   * - ``yreka_adf.gds``
     - Final layout with the banks' layout merged in. The SRAM ``fakeram_256x128`` is an empty
       cell, since the kit has no layout for it.
   * - ``yreka_adf.lef``
     - Abstract with the outline, the signal pins on M4 and M6, the supply pins on M9 and
       obstructions over the whole outline.
   * - ``yreka_adf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views of the routed and extracted block, one corner each, written without a port
       driver.
   * - ``yreka_adf.v``
     - Final netlist, with fill and tap cells.
   * - ``yreka_adf_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the top. ASAP7 has one extraction rule set, so the three files are copies
       of one extraction, named for the Liberty corner that each is read with.
   * - ``yreka_adf.func.sdc``, ``yreka_adf.shift.sdc``
     - Constraints of the two modes.
   * - ``adf_bank/``
     - The same set for the bank that the top was closed with, which a flat netlist or
       parasitic view of the chip needs.

A flat run of the block must derate the SRAM ``fakeram_256x128`` as the bank's SDC does: arcs
0.90 early and 1.10 late, setup and hold checks 1.10. The top's SDC cannot name the SRAMs inside
the bank views, and their Liberty is typical only.

The block is not signed off yet. The views of the final signed-off run replace these, and the
run is named in the manifest.
