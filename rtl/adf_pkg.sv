// Yreka-ADF shared sizes
package adf_pkg;

  // bank count, legal 6 to 8
  localparam int NUM_BANKS = 8;

  // lookup set
  localparam int RESULTS = 4;
  localparam int PTR_BITS = 20;
  localparam int TABLES = 16;
  localparam int TABLE_BITS = 4;

  // banks and rows
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 10;
  localparam int SRAMS = 4;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int ROW_BYTES = 16;
  localparam int OFFSET_BITS = 4;
  localparam int FORMATS = 4;
  localparam int FORMAT_BITS = 2;

  // operand bus
  localparam int SLOTS = 64;
  localparam int SLOT_FIELD_BITS = 5;
  localparam int FORMAT_MAP_BITS = SLOTS * SLOT_FIELD_BITS;

  // header vector
  localparam int HV_BITS = 1280;

  // configuration bus to the banks
  localparam int CFG_ADDR_BITS = 8;

  // scan chains: four per bank, seven core chains and one cfg chain in the top
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = NUM_BANKS * BANK_SCAN_CHAINS + TOP_CORE_CHAINS + 1;

  // row access timeout in core cycles
  localparam int ROW_TIMEOUT_CYCLES = 4096;

endpackage
