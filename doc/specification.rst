Yreka-ADF specification
=======================

Yreka-ADF fetches the action data for one match-action stage of the switch. Every core cycle the
match unit hands it a lookup set of up to four table results. The block turns each hit into one,
two or four 128-bit rows, reads them from eight SRAM banks in that same cycle, aligns short
entries, and steers the bytes onto a 512-bit operand bus for the ALU array. It takes one lookup
set per cycle at 1.1 GHz, reads up to 1,024 bits per set, and shows every set on the operand bus
exactly nine cycles after it arrived. The 1,280-bit header vector passes beside it through two
registers of its own. Tables are written over AXI4-Lite in slots that lookups leave idle, so
nothing ever stalls.

The ports, the lookup function, the register map and the outcome of each reset are defined in the
Yreka-ADF interface document. Here we describe how the block is built and where its sizes and
budgets come from.

Function
--------

Overhead words and addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 tables has a 32-bit overhead word in the top. It enables the table, chooses direct
or indirect addressing, and gives the entry size (one, two or four rows), the sub-row shift, the
extraction format, the base bank, the base row and a row limit. The bit fields and the address
arithmetic are in Yreka-ADF interface, Overhead words and Addresses.

A direct table indexes from its base row, so consecutive pointers give consecutive entries. An
indirect table takes the bank row straight from the pointer, and the base row and the limit only
bound it. Either way the top checks the range in stage 2, before any bank is touched.

Each bank holds 1,024 rows of 128 bits in four 256 x 128 SRAMs. The upper two bits of the 10-bit
bank row pick the SRAM and the lower eight are its address.

Stripe mapping
~~~~~~~~~~~~~~

A table owns a stripe of consecutive banks, one bank for each row of its entries. Row k of every
entry is read from bank (base_bank + k) mod NUM_BANKS, at the same bank row in each bank of the
stripe. For example, a table with four-row entries and base bank 6 reads rows 0 to 3 of each entry
from banks 6, 7, 0 and 1.

This is low-order interleaving. A banked data memory picks the bank as the address modulo the
number of banks, and each bank, being single-ported, serves one access per cycle (Minimising
Memory Access Conflicts for FFT on a DSP, Section 2.2.1, Current DSP Architecture). Words that
must be read together are therefore placed at consecutive addresses, so that they fall in
different banks (same document, Section 2.3.1, FFT of study). That design pays for the conflicts
left over with stall cycles. Ours cannot stall, so we make the placement complete:

* The rows of one entry lie in consecutive banks of its stripe, and an entry has at most four
  rows against at least six banks, so they never share a bank.
* The table compiler gives tables that can be looked up in one packet disjoint stripes, so the
  rows of different results never share a bank either.

A lookup set then reads at most NUM_BANKS rows, one per bank. Four tables whose stripes are banks
0 to 3, banks 4 and 5, bank 6 and bank 7, for instance, read eight rows and 1,024 bits in one
cycle.

The hardware does not rely on the compiler. When two active results claim one bank, the lowest
result index keeps it, the other rows in that bank are dropped and the packet is flagged
(Yreka-ADF interface, Bank claims and conflicts). Nothing waits.

Sub-row entries and formats
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-row table can pack 2^shift entries of 16 >> shift bytes into each row. The pointer's low
shift bits pick the entry, and the aligner moves it down to byte 0, filling the top of the aligned
row with zeros. With shift 2 and pointer 19 on a direct table, for example, the index is 4 and the
position 3, so row base_row + 4 is read and its bytes 12 to 15 come out as aligned bytes 0 to 3.

Each bank holds four extraction formats in flops. A format has a 5-bit field for each of the 64
operand byte slots, a source byte (0 to 15) of the aligned row and a valid bit, which makes 320
bits or ten AXI words. The overhead word names one format number for the whole entry, but each
bank has its own copy of that format, so the banks of a stripe can place their rows in different
slots. A two-row table on banks 2 and 3 might use format 1, with bank 2's format 1 sending aligned
bytes 0 to 15 to slots 0 to 15 and bank 3's format 1 sending them to slots 16 to 31.

A format's ten words are written one access at a time and each takes effect on its own, so the
format of a live table is changed by writing a spare format and then switching the table's
format field with one overhead write (Yreka-ADF interface, Ordering). Staging all ten words
for a commit in one cycle would cost every bank another 320 flops.

We carry the format as its 320 encoded bits through stages 5 and 6 and decode it to one-hot
selects only inside stage 7. Decoding earlier would carry 1,088 select bits per stage instead and
add about 1,400 flops to every bank (Yreka-ADF design review, R6).

Merge
~~~~~

A request-valid bit travels with every row from request select to the crossbar. A bank's slice
drives data and byte valids to zero unless it holds a lookup row in that cycle, and then on every
slot that its format leaves invalid. A bank that is idle, or that serves an AXI row access in that
slot, drives zero. The top can therefore merge the eight slices with a plain OR. When the formats
of the banks that a packet reads are disjoint, which is what the table compiler arranges, the OR
is exact. When two banks drive one slot, the slot holds the OR of their bytes and the packet has a
byte collision.

Errors
~~~~~~

Four causes set ``op_error`` with the packet: a hit on a table that is not usable, a row out of
range, a bank conflict and a byte collision. Each also sets a sticky STATUS bit, and every flagged
packet adds one to a saturating ERROR_COUNT (Yreka-ADF interface, Errors). The first three are
found in stage 2 and travel with the packet, and the collision is found in the merge. No error
stalls the pipeline or changes which other rows are read.

Structure
---------

Levels and names
~~~~~~~~~~~~~~~~

The design is hardened at two levels. The bank partition is built once and placed eight times in
the top.

.. list-table::
   :header-rows: 1
   :widths: 18 22 28 32

   * - Level
     - Module
     - Instances
     - Contains
   * - Top
     - ``yreka_adf``
     - one
     - Port registers, overhead words, address arithmetic and checks, request broadcast, AXI4-Lite
       slave and handshake, OR merge and collision flags, header vector registers.
   * - Bank partition
     - ``adf_bank``
     - ``g_bank[0].u_bank`` to ``g_bank[7].u_bank``
     - Request select, row access, four SRAMs, format maps, aligner, crossbar slice.
   * - SRAM
     - ``fakeram_256x128``, behind ``adf_sram``
     - four in each bank
     - 256 words of 128 bits, single port.

Bank count
~~~~~~~~~~

``NUM_BANKS`` is a parameter of the package ``adf_pkg``. It is planned at 8 and legal from 6 to 8.
It moves the size of the design more than anything else, because each bank brings 25,000 cells,
four SRAMs, one 576-bit slice into the merge and four scan chains.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 24 20

   * - NUM_BANKS
     - Cells, about
     - SRAMs
     - Rows (bits) read per set, at most
     - Scan ports
   * - 8
     - 217,000
     - 32
     - 8 (1,024)
     - 40
   * - 7
     - 192,000
     - 28
     - 7 (896)
     - 36
   * - 6
     - 167,000
     - 24
     - 6 (768)
     - 32

The rows read per packet follow the bank count, so only 8 banks give the required 1,024 bits per
cycle. We decide from the trial synthesis and a placed trial of the top. We keep 8 when the first
synthesis of ``adf_bank`` fits 53% utilization in the planned outline and the placed top meets
stages 3 and 8 with a global route free of overflow in the spine. If it does not, we drop to 7 and
then 6, which shortens the spine and the merge at the cost of rows per packet.

Units
~~~~~

The RTL has one module per file. The modules and the units they hold are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Module
     - Level
     - Function
   * - ``yreka_adf``
     - top
     - The top. Registers the resets at their ports, drives ``bank_rst_n`` from one more register,
       and places the units below and the banks.
   * - ``adf_lookup``
     - top
     - ``mr_`` port registers, overhead word pick, bank claims and conflicts, and the request
       register that drives the broadcast (stages 1 and 2).
   * - ``adf_address``
     - top
     - Bank row, byte offset, range check and bank claims of one result.
   * - ``adf_overhead``
     - top
     - The 16 overhead words, one clock gate per byte.
   * - ``adf_axi_slave``
     - top
     - AXI4-Lite slave on ``cfg_clk`` and the cfg side of the handshake.
   * - ``adf_cfg_bridge``
     - top
     - Core side of the handshake. Reads and writes the top registers and sends bank window
       accesses out on ``cfg_``.
   * - ``adf_status``
     - top
     - STATUS and ERROR_COUNT.
   * - ``adf_merge``
     - top
     - Carries the packet's valid and error bits beside the banks, ORs the slices and flags
       collisions (stage 8), and forms ``op_error`` for the east port registers (stage 9).
   * - ``adf_merge_column``
     - top
     - One bank column's share of stage 8: ORs its two banks' slices into the bus from the
       west and flags slots driven twice. Kept whole through synthesis, so the spine carries
       one merged bus east from each column.
   * - ``adf_header_pipe``
     - top
     - The header vector's two register stages.
   * - ``adf_pkg``
     - both
     - Sizes shared by all modules, including ``NUM_BANKS`` and the scan chain counts.
   * - ``adf_bank``
     - bank
     - The partition. Registers ``bank_rst_n`` once and connects the units below.
   * - ``adf_bank_select``
     - bank
     - ``req_`` pin registers and request select (stages 3 and 4). Finds the lowest result with a
       row in this bank, drives the SRAM enables and address, and starts a waiting row command in
       an idle slot.
   * - ``adf_bank_memory``
     - bank
     - The four SRAMs and the read select by a registered SRAM index, with the chosen format
       registered alongside (stage 5).
   * - ``adf_bank_align``
     - bank
     - Byte alignment of sub-row entries (stage 6).
   * - ``adf_bank_crossbar``
     - bank
     - Format decode and a 16:1 AND-OR byte select per slot, registered at ``xb_`` (stage 7).
   * - ``adf_bank_config``
     - bank
     - ``cfg_`` pin registers, format maps, staging buffer and READBACK, row commands with their
       timeout, and ``cfg_rdata``.
   * - ``adf_bank_config_word``
     - bank
     - One configuration word behind four byte clock gates.
   * - ``adf_sram``
     - bank
     - Wrapper around one ``fakeram_256x128`` macro.
   * - ``adf_clock_gate``
     - both
     - Wrapper around the kit's integrated clock gate, test enable on ``scan_en``.

Pipeline
--------

A lookup set takes nine stages from the west port registers to the east ones. Stage 1 is the
register at the west edge, so a set presented in cycle t reaches ``op_`` in cycle t + 9 (Yreka-ADF
interface, Pipeline timing).

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 28

   * - Stage
     - Level
     - Work in the cycle that ends at the stage's register
     - Register placed
   * - 1
     - top
     - Port registers.
     - West edge of the spine
   * - 2
     - top
     - Overhead lookup (16:1), shift and add, range check, bank claims and conflicts.
     - West end of the spine
   * - 3
     - bank
     - Broadcast along the spine to every bank.
     - Each bank's ``req_`` pins
   * - 4
     - bank
     - Request select, SRAM index, address and enables, or a row access in an idle slot. The SRAM
       registers its inputs.
     - SRAM inputs, channels
   * - 5
     - bank
     - SRAM read, one of four selected by the registered index. The chosen format's 320 bits are
       registered alongside.
     - Channels at the SRAM pins
   * - 6
     - bank
     - Byte alignment, a four-level byte shifter.
     - Channels
   * - 7
     - bank
     - Format decode to one-hot selects, crossbar of 64 16:1 byte muxes.
     - ``xb_`` pins, spine strip
   * - 8
     - top
     - OR merge along the spine, per-slot collision flags.
     - East end of the spine
   * - 9
     - top
     - ``op_error`` from the flags and the packet's errors, port registers.
     - East edge of the spine

The merge takes two stages because of distance. The slice of a westmost bank travels about 470 um
to the east end and passes the OR columns of all four bank columns on its way. With the collision
update and the 64-slot reduction to ``op_error`` in the same cycle, that stage needed about 640 ps
at SS against the 545 ps that a 60% output budget left outside the bank (Yreka-ADF design review,
R8). Now stage 8 only carries the slices east, ORs them and registers a collision flag per slot,
and stage 9 reduces the 64 flags and the packet's own error bits into ``op_error`` next to the
port registers. The bank's ``xb_`` outputs were given 75% of the period outside the bank for the
same reason.

There is no spare stage. Stage 5 has room (see Stage budgets), and the alignment could move into
it, but the latency is fixed at nine by the interface, so the stages stay as listed.

The header vector has two register stages of its own, one near the west pins and one near the east
pins. Its path therefore has three wire segments: from the west pins to the first register, across
the spine to the second, and on to the east pins. Their budgets are derived under Port budgets.

Clocking and resets
-------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Functional
     - Shift
     - Drives
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - All of the pipeline, the banks and the core side of the handshake.
   * - ``cfg_clk``
     - 1,818 ps (550 MHz)
     - 10 ns
     - The AXI4-Lite slave and the cfg side of the handshake, all in the top.

``cfg_clk`` is ``core_clk`` divided by two outside the block, and their rising edges are aligned.
Both enter at the west end of the spine. ``core_clk`` runs on a trunk along the spine with taps at
each bank column and at both port register groups. A bank's own insertion delay comes from its
timing view and is balanced by the top's tree, and flat timing checks the result. The view
gives each bank input's setup and hold check as a table over the input's transition, from 0 to
320 ps, so the top's repair and sign-off see what a slow wire into a bank costs inside it, and
each check carries the on-chip variation derates of the bank's own paths (the late derate of the
internal data path and the early derate of the internal clock path, measured in the view's
session, since the view writer leaves the derates out). The SRAM clock
pins join the register tree after clock tree synthesis. ``cfg_clk`` has a tree of its own that runs
the ``core_clk`` trunk's route to the bridge's bank column, with the same repeaters, and taps its
registers as the bridge's ``core_clk`` registers are tapped. Its insertion then matches that of
``core_clk`` at the bridge at every corner, not only at SS, because both are the same mix of
cells and wire. The trunk, tap and delay nets are routed at double spacing and the layer's own
width on every layer: the kit's deck forbids an M6 or M7 wire whose width is an even multiple of
the minimum, and the width table allows nothing between 32 and 160 nm.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

An access crosses from ``cfg_clk`` to ``core_clk`` on a level request and acknowledge. Every
``cfg_clk`` edge is also a ``core_clk`` edge, so STA times each crossing as an ordinary path of
one core period, with no synchronizer and no multicycle exception. The handshake works whichever
``core_clk`` edge the core side samples on. The core side shows a busy level from taking a request
until its acknowledge falls, which is what the cfg side waits on after its own reset (Yreka-ADF
design review, R2).

Clock gates
~~~~~~~~~~~

The overhead words, the format maps and the staging buffers sit behind integrated clock gates,
instantiated only through ``adf_clock_gate`` with its test enable on ``scan_en``. Each
configuration word has one gate per byte, so the byte strobes act through the gates. Every gate's
enable includes its domain's reset. Resets are synchronous, so a gate that opened only on a write
would leave the flops behind it untouched by a reset (Yreka-ADF design review, R1).

The kit's own flow lists scan flops and clock gates as don't-use. Our don't-use list, scripted
from the kit's Liberty, keeps them out of synthesis and repair too, and only the scan stage and
the clock-gate wrapper place them (Yreka-ADF design review, R4).

In the bank the clock tree is built for the free-running registers only. The clock stage then
hangs the 176 byte gates, in clusters of up to eight within 10 um, on leaf buffers of their own,
and each gate (ICGx5) drives its registers directly. A gate whose eight registers span more than
20 um (x plus y) shares them with a twin: a second ICGx5 on the same enable and test enable,
each gate at the middle of its half (113 of the 176 gates on the signed-off bank). A twin is the
same function as its gate, so the netlist keeps the RTL's behaviour, and both stay one gate
delay from the tree. The gated registers are clocked about one gate delay and their wire
(28.6 ps on average at FF on the clock stage's estimate) after the free ones. The format map launches into the
free-running stage 5 registers bit by bit, so that delay is hold margin on 1,280 paths, and it
is paid back on the shared write-data paths into the gated registers. It also moves the mean
clock arrival that the port budgets count from by a few picoseconds.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own clocks. Each is
registered at its port like every other input. ``core_rst_n`` then goes through one more register
in the top, which drives every bank's ``bank_rst_n``, and is registered once again inside the
bank.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Reset
     - Clears
     - Keeps
   * - Core
     - Pipeline valids and error bits, overhead words (every table disabled), format maps,
       staging buffers and READBACK, STATUS, ERROR_COUNT, any queued row access, the core side of
       the handshake.
     - SRAM contents, header vector registers.
   * - Configuration
     - AXI4-Lite slave, cfg side of the handshake.
     - Everything on ``core_clk``. Lookups go on.

What is seen at the ports during and after each reset, with its cycle counts, is in Yreka-ADF
interface, Resets.

Scan
~~~~

Every flop is an ASAP7 SDFH scan flop, which has no asynchronous reset, and this is why all resets
are synchronous. The flow inserts the chains after synthesis. Chains never mix clocks and hold at
most 1,000 flops. The chain numbers are in Yreka-ADF interface, Scan.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Chains
     - Count
     - Clock
     - Flops each, planned
   * - Each bank
     - 4
     - ``core_clk``
     - about 800
   * - Top, core
     - 7
     - ``core_clk``
     - about 660
   * - Top, configuration
     - 1
     - ``cfg_clk``
     - about 200

That makes 40 chains and 40 scan inputs and outputs at the top. Seven core chains are more than
the top's 4,650 flops need. We keep the headroom because the top's count is the least certain
estimate in the plan. In shift mode both clocks run at 10 ns and ``scan_en`` is high, so a full
load of 1,000 bits takes 10 us.

Floorplan
---------

Top
~~~

The die is about 510 x 305 um. Banks 0 to 3 sit west to east in the north row at R0, and banks 4
to 7 in the south row mirrored about the x axis (MX), so that every bank's pin edge faces the
spine between the rows.

::

                +----------+----------+----------+----------+
                |  bank 0  |  bank 1  |  bank 2  |  bank 3  |  R0
                +----------+----------+----------+----------+
   mr_, hv_in   |                                           |  op_, hv_out
   s_axi_       |  spine: top logic, header vector, merge   |  scan_out
   clocks, scan |                                           |
                +----------+----------+----------+----------+
                |  bank 4  |  bank 5  |  bank 6  |  bank 7  |  MX
                +----------+----------+----------+----------+

The spine is about 100 um tall and holds all of the top's logic. Its height is set by wiring, not
by cells (see Spine tracks and edge pins). Channels between banks and to the die edge are 4 to 6
um, well inside the 12 um limit. The pins sit on the west and east edges by interface, within the
spine's span. The match results, the header vector input, AXI4-Lite, the clocks, the resets and
the scan inputs are on the west edge. The operand bus, the header vector output and the scan
outputs are on the east edge.

The height is 98 + 100 + 98 um plus two edge channels, which gives 304 to 308 um. The width is
four banks of 121 um plus three channels and two edge channels, which gives 504 to 514 um. The
outline is refitted from the first synthesis.

Bank
~~~~

A bank is about 121 x 98 um with all of its pins on the edge that faces the spine. Its four SRAMs
are 16.72 x 84 um each, with their pins on one long edge on M4. They stand against the edge away
from the spine, which leaves a 14 um strip along the spine edge (98 - 84). Each SRAM is turned so
that its pin edge faces a logic channel, with the read data pins on the 37 um nearest the spine.
Read capture and alignment sit in those channels. The crossbar, the format maps and the ``xb_``
registers fill the centre and the strip, and the ``req_`` and ``cfg_`` pin registers sit in the
strip.

Routing layers and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supplies
   * - Bank
     - M1 to M6
     - M1 rails, M5 and M6 straps over the SRAMs, M6 straps as power pins.
   * - Top
     - M1 to M7
     - M7 straps onto the banks' M6, M8 and M9 carrying power only.

M7 is a vertical layer, so every west to east wire in the top runs on M2, M4 or M6, and those
layers belong to the banks wherever a bank is placed. This is why the spine wiring can't spread
over the banks. The top is fed at the chip's bump sites on M9.

Sizes and budgets
-----------------

All figures below are planned. They are replaced by measured ones as the runs land, and those go
into the run records.

Cells and flops
~~~~~~~~~~~~~~~

The plan is 25,000 cells per bank and 17,000 in the top, so 8 x 25,000 + 17,000 = 217,000 cells in
all. A bank's flops can be counted from the structure.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Bank registers
     - Flops
   * - ``req_`` pin registers (4 x 22)
     - 88
   * - ``cfg_`` pin registers (valid, write, bank, address, data, strobes)
     - 49
   * - Format maps (4 x 320)
     - 1,280
   * - Staging buffer and READBACK (2 x 128)
     - 256
   * - Stage 5: selected row, chosen format, offset, valid
     - 453
   * - Stage 6: aligned row, format, valid
     - 449
   * - ``xb_`` registers (512 + 64)
     - 576
   * - ``cfg_rdata``, ``cfg_ack``, ``cfg_error``
     - 34
   * - Read word select and its valid (48 + 1), registered between the decode and ``cfg_rdata``
     - 49
   * - Stage 4 state, row access and timeout counter, reset register
     - about 40
   * - Total
     - about 3,275

About 3,270 flops over four chains gives about 820 per chain. The format map and its two pipeline
copies are 60% of the flops, which is why the format travels encoded.

The top's flops are the 101 ``mr_`` port registers, 2,560 header vector registers, about 95 in the
stage 2 request and error register, 512 in the overhead words, about 25 error and valid bits
carried from stage 3 to stage 8, about 640 in the merged slice and collision flags, 578 ``op_``
port registers, 37 in STATUS and ERROR_COUNT and about 100 in the core side of the handshake. That
is about 4,650 on ``core_clk`` and about 200 on ``cfg_clk`` for the AXI4-Lite port registers and
the slave.

Of a bank's 25,000 cells, the crossbar alone is 512 output bits of 16:1 muxes, about 5,600 cells
at eleven cells a bit. The rest (decode, alignment, selection, read-back, fan-out buffering, taps
and repair) can't be counted better before synthesis, so the first synthesis replaces the plan.

The first synthesis and placement at 909 ps replaced the plan as follows (``make place`` at
commit 699003f, cells without taps, fill and SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Synthesized
     - Placed
     - Flops
   * - ``adf_bank``, each of eight
     - 17,458
     - 17,417
     - 3,223
   * - ``yreka_adf`` own logic
     - about 15,400
     - about 31,100
     - about 4,850
   * - Whole design
     - about 155,000
     - about 170,000
     - about 30,600

The bank's crossbar and format select map to wide AOI and OA cells, so a bank is 30% smaller
than planned. The top's placed count is twice its synthesized one, because about 16,000
repeaters drive the header vector and the merge wires along the spine. ``NUM_BANKS`` = 8, the
largest legal value, comes nearest the 217,000 first planned (seven banks would give about
150,000 placed), so the planned size of the design is corrected to about 170,000 placed cells:
17,500 a bank and 31,000 in the top. Nothing was added to reach a size.

Bank area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area, taps included, over the core less the SRAM footprints and
halos.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Flops, 3,200 x 0.36 um2 (SDFHx1)
     - about 1,170 um2
   * - Other cells, 21,800 at about 0.084 um2
     - about 1,830 um2
   * - Standard cells in all
     - about 3,000 um2
   * - Outline, 121 x 98 um
     - 11,858 um2
   * - SRAM footprints, 4 x 16.72 x 84 um
     - 5,618 um2
   * - Left for cells, before halos
     - 6,240 um2
   * - Needed for 53% (3,000 / 0.53)
     - 5,660 um2

That leaves only about 580 um2 for halos and any core margin, about 0.8 um along the three open
sides of each SRAM. If the floorplan needs wider halos, the outline grows at the refit and the 53%
stays.

Outline at 53% utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared. Both levels have been through the flow to GDS, and the bank through a
whole sign-off run. Its failures are in the layout (router markers, the DRC, LVS and slew misses
among them) and in a few clock pins' slew, and none calls for a change of the RTL; the top's
logic proofs, crossings and gate-level runs pass on its final netlist. The last RTL changes
came from the first full pass: the merge became a chain of column ORs (the spine's global route
overflowed with every slice carried to the east end) and the bank's configuration read
registers its decoded word select (that path missed setup at SS by 146 ps at global route).
From now on an RTL change needs a reason from a report, a review or a failing test.

The outline that 53% bank utilization gives, from the placed bank of the frozen RTL
(``scripts/utilization.tcl`` on ``build/adf_bank/4_place.odb``):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Bank die, width: 2 x 1.08 um core margin, 4 x 16.72 um SRAMs, two 11.0 um side channels
       and the 29.92 um middle column
     - 120.96 um
   * - Bank die, height: 84.0 um SRAMs against the north core edge, the 13.18 um south strip
       sized for 53%, 2 x 1.08 um margin, on the 0.27 um row grid
     - 99.36 um
   * - Bank die area
     - 12,018.6 um2
   * - Core less SRAM footprints and 1.08 um halos
     - 5,304.1 um2
   * - Placed cells and taps
     - 2,821.7 um2, 53.2%
   * - Top die, width: four bank columns of 120.96 um on a 0.432 um grid, channels of 5.18 um
       between them and to the die edge
     - 509.76 um
   * - Top die, height: two bank rows of 99.36 um, the 100 um spine rounded up to rows, and
       channels of about 5.1 um to the die edge
     - 309.15 um
   * - Top die area
     - 157,592.3 um2

Spine tracks and edge pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

About 2,070 signals run west to east in the spine: 1,280 for the header vector, 576 for the merge,
88 for the request broadcast and about 120 for configuration, reset and scan. The horizontal
layers give these tracks over the 100 um spine:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Pitch
     - Tracks in 100 um
   * - M2
     - seven tracks per 270 nm cell row
     - about 2,590
   * - M4
     - 48 nm
     - about 2,080
   * - M6
     - 64 nm
     - about 1,560
   * - Total
     -
     - about 6,240

M2 is mostly taken by the top's own cells, so the real supply is M4 and M6, about 3,640 tracks.
The long runs take 57% of them, and they are the upper tracks that the requirements name as the
congestion risk. A lower spine would raise that share, and this is what sets the spine's height.

Pins go on M4 and M6 on the west and east edges, within the spine's 100 um, because a pin beside a
bank could reach the spine only through a 4 to 6 um channel. Not every track there can take a pin.
The first M5 straps stand 2.2 um inside each edge, and their via stacks put an M4 pad on every rail,
so an M4 pin on a track next to a rail would have to leave its track within those 2.2 um. The M6
strap pairs block about 13 of every 84 M6 tracks. Between 2 um from each bank edge, the grid leaves
2,406 clear places on each edge (about 1,130 on M4 and 1,280 on M6), and the pins are spread evenly
over them in their floorplan order.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Edge
     - Pins
     - Share of 2,406
   * - West
     - 101 ``mr_``, 1,280 ``hv_in``, 114 AXI4-Lite, 4 clock and reset, 41 scan (about 1,540)
     - 64%
   * - East
     - 578 ``op_``, 1,280 ``hv_out``, 40 scan (about 1,900)
     - 79%

The east edge is the tighter. Its pins take about four of every five clear places.

A bank has about 760 pins on its 121 um spine edge (about 145 in, 615 out). The vertical layers M3
and M5 give about 5,900 places there, so the bank edge is not a limit.

Stage budgets
~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C). A flop has about 100 ps of clock-to-output and 40 ps of
setup there, and about 30 ps per gate level is a fair planning figure. A stage between two flops
of the same level keeps 909 - 27 - 100 - 40 = 742 ps for logic and wire, before the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Stage
     - Budget
     - Work
   * - 4
     - 909 - 27 - 100 - 50 (SRAM setup) = 732 ps
     - Request select, about eight levels.
   * - 5
     - 909 - 27 - 240 (SRAM read) - 40 = 602 ps
     - 4:1 select and a short wire, about 100 ps.
   * - 6
     - 742 ps
     - Four-level byte shifter.
   * - 7
     - 742 ps
     - Decode, fan-out of each aligned byte to 64 muxes and a 16:1 mux, about ten levels
       (300 ps), plus the wire to the strip.
   * - 8
     - 682 ps outside the bank, less 40 ps setup, so about 640 ps
     - About 470 um of buffered wire and four OR levels (about 120 ps), which leaves about
       1.1 ps per um for the wire.

The SRAM read is 218 ps in the typical view, 240 ps with the 10% derate. That view is the only one
the kit has, so every SRAM timing figure here is an estimate. Stage 5 is the one with room.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the tree's delay to the
east end is not charged to them. Every port register must then sit within 30 ps of that mean, and
the clock tree is built for it. The constraints name the register nearest that mean as the port
delays' reference when they are read, so once the tree is built every flow stage reads them again
after its parasitics are loaded, as sign-off reads them on its extraction; read on no parasitics,
the choice falls on another register and a port path moves by up to 15 ps. The top's budgets are the ones in the specification's limits, and
the share left inside follows from them.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Top port
     - Outside
     - Inside, for wire and buffering
   * - ``mr_`` in
     - 410 ps
     - 909 - 410 - 27 - 40 = 432 ps
   * - ``hv_in`` in
     - 360 ps
     - 909 - 360 - 27 - 40 = 482 ps (first segment)
   * - ``hv_out`` out
     - 320 ps
     - 909 - 320 - 27 - 100 = 462 ps (third segment)
   * - ``op_`` out
     - 455 ps
     - 909 - 455 - 27 - 100 = 327 ps
   * - ``s_axi_`` in
     - 900 ps
     - 1,818 - 900 - 27 - 40 = 851 ps
   * - ``s_axi_`` out
     - 900 ps
     - 1,818 - 900 - 27 - 100 = 791 ps
   * - Resets, ``scan_en``, scan on ``core_clk``
     - 454.5 ps
     - 387 ps in, 327 ps out

The header vector's middle segment runs from register to register and has the flop-to-flop 742 ps
for about 500 um. So the three segments have about 480, 740 and 460 ps for the 510 um crossing.

The bank's budgets split each spine stage between the top and the bank.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Bank port
     - Outside
     - Inside
   * - ``req_``, ``cfg_`` inputs
     - 60%, 545 ps
     - 909 - 545 - 27 - 40 = 297 ps from the pin to its register
   * - ``xb_``, ``cfg_rdata``, ``cfg_ack``, ``cfg_error`` outputs
     - 75%, 682 ps
     - 909 - 682 - 27 - 100 = 100 ps from the register to the pin
   * - Other ports
     - 454.5 ps
     - half the period

The long wires of stages 3 and 8 belong to the top, which leaves the bank only enough for a short
wire on each side. This is why the pin registers sit in the strip at the pins. Outside, the
broadcast has 545 - 100 = 445 ps from the stage 2 register to the farthest bank.

Uncertainty and OCV
~~~~~~~~~~~~~~~~~~~

Clock uncertainty is 27 ps for setup and 8 ps for hold in every mode. OCV is 5% early and late on
cells and nets. The SRAM arcs get 10% instead, because the SRAM Liberty is typical only and we use
it at SS and FF alike. Its setup and hold checks (50 ps each in the typical view) get the same 10%,
so the flow and sign-off hold the SRAM's inputs to 55 ps of setup and 55 ps of hold. In OpenSTA the
late check factor scales setup and the early one scales hold, so both factors are 1.10. Hold is
checked at SS and FF.

Stage margins
~~~~~~~~~~~~~

Each flow stage repairs to a written setup margin, so that what the next stage costs is paid in
advance.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - After
     - Setup margin
     - What the next stage brings
   * - Placement
     - 60 ps
     - Propagated clocks and real skew.
   * - Clock tree
     - 40 ps
     - Detailed routes in place of global ones.
   * - Routing
     - 20 ps
     - Extracted parasitics at sign-off.

The rule that goes with it is that no endpoint that met its stage's margin fails by more than 15
ps at the next stage. Because the margins step down by 20 ps, an endpoint that keeps to the rule
still meets the next margin with 5 ps to spare. The tree and global-route stages repair setup to
the rule's floor plus 5 ps (50 and 30 ps) where that lies above their own margin, since an
endpoint that the tree took from above 60 ps to between 40 and 45 ps meets the tree's margin
and still breaks the rule.

IR drop
~~~~~~~

The static drop is at most 2.5% per rail, measured at TT on the workload's activity with each SRAM
at 3 mW. The drops of the two levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part of the path
     - Share
     - At 0.7 V
   * - Bumps to the bank pins and top cells
     - 1.8%
     - 12.6 mV
   * - Inside a bank
     - 0.7%
     - 4.9 mV

The top gets the larger share because its path is long and carries the current of all eight banks.
Each bank's SRAMs alone draw 4 x 3 mW, about 17 mA.

SLVT cells
~~~~~~~~~~

SLVT cells are at most 32% of the cells at each level. At the planned sizes that is 8,000 cells in
a bank and 5,440 in the top.

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-layer RC used for placement, clock tree and global routing estimates is fitted to
extraction of this block's routed databases, one set for each level, because the top's sparse
vertical layers measure up to 30% below the bank's. On the final run of each level:

- Each layer's capacitance per micron must be within 5% of the extracted capacitance of that
  layer's routed wires over their length, on every layer that carries routed wire of the level.
- For 95% of the nets longer than 50 um, the stage delay (driving cell and wire, at SS) with each
  estimate must be within 10% of the delay with extracted parasitics. This holds for the
  placement estimate (signal nets, with the signal wire's RC), the clock-tree estimate (the
  tree's nets, with the clock wire's RC, as the clock stage sees them) and the global-route
  estimate (every net, with the layer RC along the global route).

Verification
------------

A SystemVerilog reference model of the lookup function, the register map and the resets comes
before the RTL. The self-checking top-level testbench is written from this specification and the
interface document by an engineer other than the RTL's author and checks every packet and every
AXI response against the model. The bank is verified and signed off through the same bench. The
testbench simulates the project's own model of ``fakeram_256x128``, which overwrites a row on a
write and gives X on its read data after an idle cycle, and never the kit's model, which ORs
writes into the old row (Yreka-ADF design review, R5).

The sign-off command takes at most twelve runs, so a run can chain several tests, named with
commas between them (``+test=r2,row_timeout``). The tests of a run follow one another in one
simulation, and each has its own budget of 30,000 core cycles. The AXI master also gives up on
any access that has no answer 4,496 cycles after it was offered.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - workload
     - One lookup set per cycle reading all eight banks. Prints the throughput, bits read and
       latency figures and gives the activity for power.
   * - shapes
     - Every entry shape: one, two and four rows, shifts 0 to 4, direct and indirect, every base
       bank including stripes that wrap.
   * - axi
     - Every register, partial strobes (among them every byte enable of bank 5's formats),
       unmapped addresses, row writes and reads, and a write and read of one address offered
       together.
   * - errors, conflicts, last_bank
     - Each error cause alone and together, STATUS, and ERROR_COUNT with saturation and a write
       meeting an increment. Then bank claims settled bank by bank, and results rejected in
       stage 2 that leave their banks to higher ones, each also checked against a packet worked
       out by hand. Then the last bank's slice alone, beside each other bank and sharing one
       slot with each in turn.
   * - core_reset, core_reset_ready
     - Core reset alone in mid-traffic, then a lookup and an access in the first cycle after it.
       Then a read and a write offered in each of the cfg_clk cycles before a core reset, with
       the reset on either cfg_clk phase. No READY may rise once the reset can be seen, and the
       access still offered is taken after the reset and acts as usual.
   * - cfg_reset
     - Configuration reset alone in mid-traffic, then an access in the first cycle after it.
   * - r1
     - The failing case of design review finding R1.
   * - r2, row_timeout
     - R2's case. Then row writes on banks 0, 6 and 5 under the workload whose only idle slot
       is one cycle before the last one they may use, that slot, and one cycle after it. The
       answer must agree with a read-back and a lookup of the row.
   * - r3
     - R3's case on banks 1 to 4 and 7, so that with row_timeout every bank's timer is run.
   * - r5
     - R5's case, then row 0 and the eight rows with one address bit set in every SRAM of
       banks 0 and 5.
   * - r7, format_swap
     - R7's case. Then a four-bank table switched to a spare format four times under full
       traffic, and a live format rewritten with partial writes.
   * - random
     - Random lookups and accesses against the model.

Every run prints the largest latency it saw. The RTL simulations of all twelve runs take about
20 s. The bench also runs on the synthesized and final netlists, and sign-off measures its line
and branch coverage and the share of mutants it catches.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``yreka_adf``
     - ``adf_bank``
   * - Line coverage
     - 100%, 266 lines
     - 100%, 108 lines
   * - Branch coverage
     - 100%, 95 branches
     - 100%, 29 branches
   * - Mutants, all modules
     - 30 of 30
     - 29 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
   * - Synthesized netlist
     - 12 runs pass from three random starts and from all ones
     - 12 runs pass from three random starts and from all ones
   * - Final netlist
     - not built yet
     - not built yet

The sign-off command does not check everything, and the project's own scripts cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - Scan shift simulation
     - A pattern shifts through every chain of the final netlists in shift mode.
   * - Four-state reset simulation
     - No control output is X after reset, in Icarus from an all-X start.
   * - Bank counts
     - Every bench run passes with ``NUM_BANKS`` set to 6 and to 7.
   * - Flat timing
     - The top with each bank's final netlist and parasitics, across the level boundary.
   * - SLVT share
     - The 32% cap at each level.
   * - Utilization and channels
     - 53% utilization, channels of at most 12 um, keep-outs, pin sides, macro orientation,
       scan chains and routing layers against the floorplan.
   * - Correlation figures
     - Estimated against extracted capacitance and delay.
   * - Stage-to-stage rule
     - The 15 ps rule between the saved databases of consecutive stages.

Each level is signed off by ``signoff run`` on its configuration in ``signoff/``, the bank first.
CI runs the lock, design and bench checks and the early check on every landing. ``make signoff``
rebuilds both levels from a clean checkout and runs the command and these scripts.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive, and no test through the top's ports can catch them.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Level
     - Mutant
     - Why it survives
   * - top
     - Bank 6 loads its row number register in every cycle, not only on a row command.
     - The register is used only while a row command waits, and the top holds ``cfg_wdata``
       still from ``cfg_valid`` until ``cfg_ack``, so it reloads the same row number.
   * - bank
     - The row command's write flag is loaded in every cycle except that of the command.
     - The same held ``cfg_wdata``. The flag is loaded from the command's word in the cycle
       before, and again while the command waits.
   * - bank
     - The bank number's bit 0 inverted.
     - In every copy at once, the banks then swap in pairs for lookups and configuration alike,
       and the slices and answers are ORed at the top, so the swap can't be seen.

Both row mutants rest on the interface's minimum reset length of 8 cycles of each reset's own
clock. With a one-cycle ``core_rst_n`` pulse during a row write and a configuration reset, the
bridge takes the same access again after its reset while the bank still holds the first copy, and
then the mutants can differ. A proof run outside the repository (SymbiYosys, ``abc pdr``, the AXI
slave, the bridge and all eight banks' configuration logic with free AXI inputs and resets of at
least 8 cycles) held the mutated ``row_write`` and ``row_number`` equal to the real ones whenever
a row command is pending. Scratch runs of the bench with each mutant, and with the bank number
flipped in every bank, passed all 12 runs, and with the bank number flipped in bank 0 alone every
run failed.

The four that survived the previous draw are now caught: bank 0's row timer with bit 4 stuck at 1
and bank 5's timeout that never fires (run row_timeout), SRAM 3's address bit 1 stuck at 0 (run
r5) and the byte enable of format 2, word 9, byte 3 stuck at 1 (run axi).

Known weaknesses of the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Banks 0 and 6 are taken only as far as their last usable slot, where the command is still
  carried out, so a row timer that runs slow in those two banks is not caught. Every other bank
  runs into its timeout.
* The address walk covers banks 0 and 5, and the byte enables of every format word only bank 5.
* ``scan_out`` is not checked in functional runs.
* The ERROR_COUNT check cannot tell a write that wins from a write plus one increment, and a
  STATUS bit set and cleared at one edge is only seen to stay set under a steady error stream.
* A packet presented between a write's handshake and its first BVALID may match either value,
  so a write applied late within that window is not caught.
* The model fixes ``NUM_BANKS`` at 8.
* One Verilator build of the shapes run failed once with the packets about three cycles out of
  step. The same sources rebuilt three times then passed. The cause is not known, and a race
  around the clock gates under Verilator has not been ruled out.
