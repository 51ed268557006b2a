Yreka-ADF interface
===================

This document gives everything that can be seen at the ports of ``yreka_adf`` and of its bank
partition ``adf_bank``: the ports, the lookup function, the pipeline timing, the register map and
what each reset does. It is written so that a testbench can be built from it alone.

Conventions
-----------

``core_clk`` runs at 1.1 GHz (909 ps) and ``cfg_clk`` at half that rate. Both come from one
source and their rising edges are aligned, so every ``cfg_clk`` edge is also a ``core_clk`` edge.
All logic uses rising edges. Resets are active low and synchronous to their own clock.

Cycle t of a clock is the period between its rising edges t and t + 1. An input *presented in
cycle t* is captured by the port register at edge t + 1, and an output *in cycle t* changed at
edge t. Latencies below count cycles from the cycle in which an input is presented. Bit 0 is
the least significant bit of every field, and byte k of a vector holds bits ``[8k+7:8k]``.

``NUM_BANKS`` is the number of banks. It is a package parameter, legal from 6 to 8, and this
release uses 8. Numbers below that depend on it are given for 8.

Top ports
---------

Every input and output of ``yreka_adf`` is registered at the port. Both resets also reach the
AXI slave's READY flops directly, and ``cfg_rst_n`` its response valids too, so that none of them
rises at the first edge of a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 909 ps.
   * - ``cfg_clk``
     - in
     -
     - Configuration clock, 1,818 ps, rising edges aligned with ``core_clk``.
   * - ``core_rst_n``
     - in
     - core
     - Core reset, active low.
   * - ``cfg_rst_n``
     - in
     - cfg
     - Configuration reset, active low.
   * - ``mr_valid``
     - in
     - core
     - The slot holds a packet.
   * - ``mr_hit[3:0]``
     - in
     - core
     - Bit j: result j is a hit.
   * - ``mr_ptr[79:0]``
     - in
     - core
     - Result j's 20-bit pointer in ``[20j+19:20j]``.
   * - ``mr_table[15:0]``
     - in
     - core
     - Result j's table ID in ``[4j+3:4j]``.
   * - ``hv_in[1279:0]``
     - in
     - core
     - Header vector from the match unit.
   * - ``s_axi_*``
     - both
     - cfg
     - AXI4-Lite slave, listed below.
   * - ``op_valid``
     - out
     - core
     - The operand bus carries a packet.
   * - ``op_data[511:0]``
     - out
     - core
     - Operand bytes, slot s in byte s.
   * - ``op_byte_valid[63:0]``
     - out
     - core
     - Bit s: slot s holds a byte of action data.
   * - ``op_error``
     - out
     - core
     - The packet had an error (see Errors).
   * - ``hv_out[1279:0]``
     - out
     - core
     - Header vector to the ALU array.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[39:0]``
     - in
     -
     - Scan chain inputs (see Scan).
   * - ``scan_out[39:0]``
     - out
     -
     - Scan chain outputs.

The AXI4-Lite slave has 16-bit addresses and 32-bit data. The protection signals (``AWPROT``,
``ARPROT``) are not implemented, because the block gives every access the same rights.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - Write address handshake.
   * - ``s_axi_awaddr[15:0]``
     - in
     - Write byte address. Bits 1:0 are ignored.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - Write data handshake.
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - Write data and byte strobes.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - Write response handshake.
   * - ``s_axi_bresp[1:0]``
     - out
     - OKAY (0), SLVERR (2) or DECERR (3).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - Read address handshake.
   * - ``s_axi_araddr[15:0]``
     - in
     - Read byte address. Bits 1:0 are ignored.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - Read data handshake.
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - Read data and response.

Lookup function
---------------

Overhead words
~~~~~~~~~~~~~~

Each of the 16 tables has a 32-bit overhead word in the top.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``enable``
     - The table is in use.
   * - 1
     - ``indirect``
     - 0: direct addressing, 1: indirect addressing.
   * - 3:2
     - ``size``
     - Rows per entry: 0 for one, 1 for two, 2 for four. 3 is illegal.
   * - 6:4
     - ``shift``
     - Sub-row shift, 0 to 4. Values 5 to 7 are illegal.
   * - 8:7
     - ``format``
     - Extraction format used in every bank that the entry reads.
   * - 11:9
     - ``base_bank``
     - Bank of row 0 of every entry.
   * - 21:12
     - ``base_row``
     - First bank row of the table.
   * - 31:22
     - ``limit``
     - Last bank row that the table may read.

A table is *usable* when ``enable`` is 1, ``size`` is not 3, ``shift`` is at most 4, ``shift``
is 0 unless ``size`` is 0 (sub-row entries exist only for one-row entries), and ``base_bank``
is below ``NUM_BANKS``.

Addresses
~~~~~~~~~

For a hit of result j with pointer ``ptr`` on a usable table:

* ``index = ptr >> shift`` (20 bits) and ``position = ptr mod 2^shift``.
* Direct: ``row = base_row + index``. The hit is in range when ``row <= limit``, with the sum
  taken at full width, so that an index past 1,023 is never in range.
* Indirect: ``row = index``. The hit is in range when ``base_row <= row <= limit``.
* The entry has ``2^size`` rows. Row k of the entry (k from 0) is read from bank
  ``(base_bank + k) mod NUM_BANKS`` at bank row ``row``. A bank row is 10 bits: bits 9:8 pick
  one of the bank's four SRAMs and bits 7:0 the SRAM address.
* A sub-row entry is ``16 >> shift`` bytes long and starts at byte ``offset = position * (16 >>
  shift)`` of the row. With ``shift`` 0, ``offset`` is 0.

A result takes part in the lookup (is *active*) when ``mr_valid`` and its ``mr_hit`` bit are
set, its table is usable and its hit is in range. Only active results claim banks.

Bank claims and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~

An active result claims every bank that one of its rows lies in. When two or more active
results claim one bank, the result with the lowest index keeps that bank and the rows of the
others in that bank are dropped. Rows of those results in other banks are still read. A
dropped row adds no bytes and no byte valids.

Alignment and formats
~~~~~~~~~~~~~~~~~~~~~

A bank that keeps a row reads it and aligns it: aligned byte i is row byte ``offset + i`` when
``offset + i <= 15``, and zero otherwise. Only the row of a one-row entry can have a nonzero
offset.

Each bank holds four extraction formats of 320 bits. Format bits ``[5s+4:5s]`` describe operand
slot s: bits ``[5s+3:5s]`` name the source byte (0 to 15) of the aligned row and bit ``5s+4``
is the slot's valid bit. The bank applies format ``format`` of the result's table. For every
slot s whose valid bit is set, the bank drives aligned byte ``source`` onto slot s and sets its
byte valid. A bank drives zero on every other slot, and on every slot when it keeps no row in
that packet.

Merge
~~~~~

``op_data`` and ``op_byte_valid`` are the OR of the eight banks' slices. When two or more banks
drive one slot in a packet, ``op_byte_valid`` is set, ``op_data`` holds the OR of their bytes,
and the packet has a byte collision.

Errors
~~~~~~

``op_error`` is set with the packet when any of these holds. Each cause also sets its bit in
STATUS, and every packet with ``op_error`` adds one to ERROR_COUNT.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cause
     - STATUS bit
     - Condition
   * - table
     - 0
     - ``mr_valid``, a hit, and the table is not usable. The result reads nothing.
   * - range
     - 1
     - ``mr_valid``, a hit on a usable table, and the row is not in range. The result reads
       nothing.
   * - bank conflict
     - 2
     - Two active results claim one bank. The higher-indexed rows in it are dropped.
   * - byte collision
     - 3
     - Two banks drive one operand slot.

Errors never stall the pipeline and never change which other rows are read.

Pipeline timing
---------------

A lookup set takes exactly nine cycles. When ``mr_valid`` is presented high in cycle t, the
packet's ``op_valid``, ``op_data``, ``op_byte_valid`` and ``op_error`` are shown in cycle
t + 9 only. A slot with ``mr_valid`` low gives ``op_valid`` low in cycle t + 9.
A packet with ``mr_valid`` high and no active result still gives ``op_valid`` high with all
bytes and byte valids zero. ``op_data`` and ``op_byte_valid`` are zero in every cycle in which
``op_valid`` is low, except in cycles a + 2 to a + 6 of a core reset (Resets), which may still
carry bytes of the dropped packets.

The block accepts a lookup set at every edge, so its throughput is one set, up to 1,024 bits of
action data read, per core cycle. Nothing stalls.

The header vector passes through two registers: ``hv_in`` presented in cycle t is on
``hv_out`` in cycle t + 2. These registers are not reset.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Level
     - Work in the cycle that ends at the stage's register
   * - 1
     - top
     - Port registers at the west edge.
   * - 2
     - top
     - Overhead lookup, address arithmetic, range and conflict checks.
   * - 3
     - bank
     - Broadcast along the spine, registered at each bank's ``req_`` inputs.
   * - 4
     - bank
     - Request select and SRAM address, or a row access in an idle slot.
   * - 5
     - bank
     - SRAM read and select, chosen format registered alongside.
   * - 6
     - bank
     - Byte alignment.
   * - 7
     - bank
     - Format decode and crossbar, registered at ``xb_``.
   * - 8
     - top
     - OR merge and per-slot collision flags.
   * - 9
     - top
     - ``op_error`` and port registers at the east edge.

Register map
------------

The slave decodes a 64 KB space. Bits 1:0 of an address are ignored. Every register honours
the byte strobes, except ROW_CMD (below). A write to a read-only register and a read of a
write-only one complete with OKAY and have no effect (the read returns 0). Any address not
listed here is unmapped: a write to it does nothing and a read returns 0, both with DECERR.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000 + 4 * t
     - OVERHEAD[t]
     - RW
     - Overhead word of table t, t = 0 to 15.
   * - 0x0040
     - STATUS
     - RW1C
     - Sticky error bits: 0 table, 1 range, 2 bank conflict, 3 byte collision, 4 row access
       timeout. Writing 1 clears a bit. Other bits read as 0.
   * - 0x0044
     - ERROR_COUNT
     - RW
     - Packets with ``op_error``, saturating at 0xFFFFFFFF. A write loads the count.
   * - 0x0048
     - INFO
     - RO
     - Bits 3:0 give ``NUM_BANKS``. Other bits read as 0.

STATUS bits 0 to 3 and ERROR_COUNT are updated at the edge that ends the cycle in which the
packet is shown on ``op_``. When an increment and a write of ERROR_COUNT meet at one edge, the
write wins. Bytes without a strobe keep their value from before that edge. A write with no strobe
set changes nothing. A write of STATUS or ERROR_COUNT takes effect at edge h + 3, and a read returns their value in cycle h + 2, where h is
the last core cycle of its handshake. When a bit is set by an error and cleared by a write at one edge, it stays set. STATUS bit 4 is set at
the edge where the timed-out access ends.

Bank windows
~~~~~~~~~~~~

Bank b (b below ``NUM_BANKS``) has a 4 KB window at ``0x8000 + 0x1000 * b``. Offsets within the
window:

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x40 * f + 4 * w
     - FORMAT[f][w]
     - RW
     - Word w (0 to 9) of format f (0 to 3): format bits ``[32w+31:32w]``.
   * - 0x100 + 4 * w
     - STAGE[w]
     - RW
     - Row staging buffer, word w (0 to 3): row bits ``[32w+31:32w]``.
   * - 0x200
     - ROW_CMD
     - WO
     - Bits 9:0 bank row, bit 16: 1 writes STAGE to the row, 0 reads the row into READBACK.
   * - 0x300 + 4 * w
     - READBACK[w]
     - RO
     - Row bits ``[32w+31:32w]`` of the last row read.

A write to ROW_CMD with any strobe bit set issues the command, taking every field from
``wdata``. With all strobes clear it does nothing and completes with OKAY.

A row command is carried out in the first idle slot that it may use. A slot is idle for bank b
when no active result of its lookup set has a row in b. Lookups always take precedence and never
stall. Counted at the ports, a command may use the slots of the 4,096 lookup sets presented in
cycles h + 3 to h + 4,098, where h is the last core cycle of its AW and W handshake. The write
response (for a row write) comes only after the SRAM write, and (for a row read) after READBACK
holds the row, so a lookup presented after the response sees the new row. When none of those
slots is idle, the command is dropped, the row is unchanged, STATUS bit 4 is set and the access
ends with SLVERR. For example, a row write on a bank whose only idle slot is that of the set
presented in cycle h + 4,098 is carried out and answered with OKAY, while one whose first idle
slot comes in cycle h + 4,099 ends with SLVERR.

Ordering
--------

The slave handles one access at a time. The cases where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - AXI write and read of one address offered in one cycle
     - The write is accepted first. The read follows it and returns the new value.
   * - Write with partial strobes
     - Only bytes with a strobe set change.
   * - Unmapped address
     - Write does nothing, read returns 0, both with DECERR.
   * - Overhead or format write against packets in flight
     - Packets presented in or before the cycle of the AW and W handshake use the old value.
       Packets presented after the ``cfg_clk`` cycle in which BVALID is first high use the new
       value. Each
       packet in between uses either the old or the new value throughout.
   * - Row write or read against lookups on the same bank
     - Lookups go first and are never delayed. The row access waits for an idle slot. Lookups
       presented in or before the cycle of the AW and W handshake read the old row, those
       presented after the ``cfg_clk`` cycle in which BVALID is first high read the new one.
       Between the two, lookups presented before the idle slot that the command uses read the
       old row and later ones the new row.
   * - Two results on one bank
     - The lowest result index keeps the bank (bank conflict).
   * - Two banks on one operand byte
     - The byte is the OR of both and the packet has a byte collision.
   * - ERROR_COUNT written while an error packet passes
     - The written value wins.
   * - Row command that finds no idle slot
     - SLVERR once the 4,096 slots that it may use have passed, row unchanged, STATUS bit 4 set.
   * - Format rewritten while a table uses it
     - Each of the ten words takes effect on its own, as an overhead or format write above, so a
       packet can see some words old and others new, and a slot whose field spans two words can
       be half old. Software must not write a format that an enabled table uses or that a packet
       in flight may still read. To change the format of a live table, it writes a spare format
       and then switches the table's ``format`` field with one overhead write, which changes the
       format of the whole entry in every bank at once. A packet that still uses the old field
       was presented before that write's response, and so before the handshake of any later
       write, which leaves the old format free once the response has arrived.

AXI handshakes
--------------

The slave waits for both AWVALID and WVALID before it raises AWREADY and WREADY together for
one cycle. It raises ARREADY for one cycle when ARVALID is high and no write is waiting (a write is
waiting once its AWVALID and WVALID have both been high at a ``cfg_clk`` edge before the one at
which ARREADY would rise). The
response follows the access in the core domain: BVALID or RVALID rises once the access is done
and stays high until BREADY or RREADY. The next access can be accepted after the response
handshake. No READY rises while either domain is in reset.

Resets
------

A reset must be held low for at least 8 cycles of its own clock. Below, the reset input is
first presented low in cycle a and first presented high again in cycle e, which ends the reset.

Core reset
~~~~~~~~~~

``core_rst_n`` clears the lookup pipeline, the overhead words (every table disabled), the
format maps, the staging buffers and READBACK, STATUS, ERROR_COUNT and any queued row access.
SRAM contents are kept. The header vector is not affected.

* Packets presented in cycle a - 8 or earlier appear on ``op_`` as usual. Later packets are
  dropped, and ``op_valid`` and ``op_error`` are low from cycle a + 2 until new packets arrive.
* Results presented in cycles a to e are ignored. Results presented in cycle e + 1 are looked
  up as usual and appear in cycle e + 10.
* While the core is in reset the AXI slave raises no READY. An access already accepted ends
  with SLVERR within 8 ``cfg_clk`` cycles of the start of the reset, except that a response
  first shown in cycle a + 1 or earlier may be the usual one. A write ended this way may or may
  not have been carried out, and nothing else is changed.
* Once the core reset has ended and the cfg reset is not applied, an access presented in the
  first ``cfg_clk`` cycle after cycle e is accepted and acts as usual.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets only the AXI slave and the configuration side of the handshake to the
core. Lookups go on unchanged.

* From the ``cfg_clk`` edge that ends cycle a, the slave drops any access in progress without a
  response and holds every READY, BVALID and RVALID low.
* An access that the core side had already taken still completes in the core domain (a row write
  may still be written), but no response is returned for it.
* After the reset ends, every READY stays low until the core side has finished that access.
  Then an access presented in the first cycle after the end of the reset is accepted and acts as
  usual.

Scan
----

Every flop is on a scan chain. ``scan_en`` high selects shift. Chains never mix clocks and hold
at most 1,000 flops. Chains 4b to 4b + 3 pass through bank b, chains 32 to 38 are the top's
``core_clk`` chains and chain 39 is its ``cfg_clk`` chain. In functional operation ``scan_en``
is low and the other scan inputs are ignored.

Bank ports
----------

``adf_bank`` has all its pins on the edge that faces the spine. Its inputs ``req_*``,
``cfg_*``, ``bank_id`` and ``bank_rst_n`` are registered at the pins, and its outputs ``xb_*``, ``cfg_rdata``, ``cfg_ack`` and
``cfg_error`` come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``
     - in
     - Core clock. The bank has no ``cfg_clk``.
   * - ``bank_rst_n``
     - in
     - Registered copy of the core reset, active low.
   * - ``bank_id[2:0]``
     - in
     - The bank's number, tied at the top.
   * - ``req_valid[3:0]``
     - in
     - Result j is active.
   * - ``req_base_bank[11:0]``
     - in
     - Result j's base bank in ``[3j+2:3j]``.
   * - ``req_size[7:0]``
     - in
     - Result j's size code in ``[2j+1:2j]``.
   * - ``req_row[39:0]``
     - in
     - Result j's bank row in ``[10j+9:10j]``.
   * - ``req_offset[15:0]``
     - in
     - Result j's byte offset in ``[4j+3:4j]``.
   * - ``req_format[7:0]``
     - in
     - Result j's format in ``[2j+1:2j]``.
   * - ``cfg_valid``
     - in
     - One-cycle access request.
   * - ``cfg_write``
     - in
     - 1 for a write.
   * - ``cfg_bank[2:0]``
     - in
     - Bank addressed.
   * - ``cfg_addr[7:0]``
     - in
     - Word offset in the bank window (window byte offset bits 9:2).
   * - ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     - in
     - Write data and strobes.
   * - ``cfg_ack``
     - out
     - One-cycle pulse: the access is done.
   * - ``cfg_error``
     - out
     - With ``cfg_ack``: the row command timed out.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data with ``cfg_ack``, zero otherwise.
   * - ``xb_data[511:0]``
     - out
     - The bank's operand slice.
   * - ``xb_byte_valid[63:0]``
     - out
     - The slice's byte valids.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Four scan chains.

The bank serves result j when ``k = (bank_id - base_bank_j) mod NUM_BANKS`` is below
``2^size_j`` and ``req_valid[j]`` is set. It takes the lowest such j, which applies the conflict
rule above. Requests presented at the bank's pins in cycle t are on ``xb_`` in cycle t + 5.
A row command presented at the pins in cycle c may use the slots of the request sets presented
in cycles c + 1 to c + 4,096. When none of them leaves the bank idle, ``cfg_ack`` and
``cfg_error`` are high in cycle c + 4,098.
A register write presented at the pins in cycle c is acknowledged in cycle c + 2, and a register
read in cycle c + 3, with its word on ``cfg_rdata``.
``bank_rst_n`` is registered once inside the bank, so ``bank_rst_n`` presented low in cycle t
resets the bank's flops at edge t + 2, and ``xb_`` is zero from cycle t + 3. The top drives ``bank_rst_n`` from a register behind its
own core reset port register. Only the bank whose ``bank_id`` equals ``cfg_bank`` answers a ``cfg_valid``.
The top sends a new access only after the previous one is acknowledged, and only to addresses
that the map lists. It holds ``cfg_write``, ``cfg_bank``, ``cfg_addr``, ``cfg_wdata`` and
``cfg_wstrb`` still from ``cfg_valid`` until ``cfg_ack``.
