// Yreka-ADF bank partition
module adf_bank
  import adf_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               bank_rst_n,
  input  logic [BANK_BITS-1:0]               bank_id,

  // Lookup requests
  input  logic [RESULTS-1:0]                 req_valid,
  input  logic [RESULTS*BANK_BITS-1:0]       req_base_bank,
  input  logic [RESULTS*2-1:0]               req_size,
  input  logic [RESULTS*ROW_BITS-1:0]        req_row,
  input  logic [RESULTS*OFFSET_BITS-1:0]     req_offset,
  input  logic [RESULTS*FORMAT_BITS-1:0]     req_format,

  // Configuration access
  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic [BANK_BITS-1:0]               cfg_bank,
  input  logic [CFG_ADDR_BITS-1:0]           cfg_addr,
  input  logic [31:0]                        cfg_wdata,
  input  logic [3:0]                         cfg_wstrb,
  output logic                               cfg_ack,
  output logic                               cfg_error,
  output logic [31:0]                        cfg_rdata,

  // Crossbar slice
  output logic [SLOTS*8-1:0]                 xb_data,
  output logic [SLOTS-1:0]                   xb_byte_valid,

  // Scan
  input  logic                               scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]        scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]        scan_out
);

  logic                               reset_n;
  logic [BANK_BITS-1:0]               bank_number;

  logic                               row_pending;
  logic                               row_write;
  logic [ROW_BITS-1:0]                row_number;
  logic                               row_start;
  logic                               row_read;

  logic [SRAMS-1:0]                   sram_enable;
  logic                               sram_write;
  logic [SRAM_ADDR_BITS-1:0]          sram_addr;

  logic                               lookup_valid;
  logic [$clog2(SRAMS)-1:0]           lookup_sram;
  logic [OFFSET_BITS-1:0]             lookup_offset;
  logic [FORMAT_BITS-1:0]             lookup_format;

  logic [FORMATS*FORMAT_MAP_BITS-1:0] format_map;
  logic [ROW_BYTES*8-1:0]             stage_data;
  logic [ROW_BYTES*8-1:0]             read_data;

  logic                               row_valid;
  logic [ROW_BYTES*8-1:0]             row_data;
  logic [OFFSET_BITS-1:0]             row_offset;
  logic [FORMAT_MAP_BITS-1:0]         row_format;

  logic                               aligned_valid;
  logic [ROW_BYTES*8-1:0]             aligned_data;
  logic [FORMAT_MAP_BITS-1:0]         aligned_format;

  // Reset and bank number registers
  always_ff @(posedge core_clk) begin
    reset_n <= bank_rst_n;
    bank_number <= bank_id;
  end

  adf_bank_select u_select (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .bank_id       (bank_number),
    .req_valid     (req_valid),
    .req_base_bank (req_base_bank),
    .req_size      (req_size),
    .req_row       (req_row),
    .req_offset    (req_offset),
    .req_format    (req_format),
    .row_pending   (row_pending),
    .row_write     (row_write),
    .row_number    (row_number),
    .row_start     (row_start),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .lookup_valid  (lookup_valid),
    .lookup_sram   (lookup_sram),
    .lookup_offset (lookup_offset),
    .lookup_format (lookup_format),
    .row_read      (row_read)
  );

  adf_bank_memory u_memory (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .stage_data    (stage_data),
    .lookup_valid  (lookup_valid),
    .lookup_sram   (lookup_sram),
    .lookup_offset (lookup_offset),
    .lookup_format (lookup_format),
    .format_map    (format_map),
    .read_data     (read_data),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_offset    (row_offset),
    .row_format    (row_format)
  );

  adf_bank_align u_align (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_offset     (row_offset),
    .row_format     (row_format),
    .aligned_valid  (aligned_valid),
    .aligned_data   (aligned_data),
    .aligned_format (aligned_format)
  );

  adf_bank_crossbar u_crossbar (
    .clk            (core_clk),
    .aligned_valid  (aligned_valid),
    .aligned_data   (aligned_data),
    .aligned_format (aligned_format),
    .xb_data        (xb_data),
    .xb_byte_valid  (xb_byte_valid)
  );

  adf_bank_config u_config (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .bank_id     (bank_number),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_bank    (cfg_bank),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_ack     (cfg_ack),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .row_start   (row_start),
    .row_read    (row_read),
    .read_data   (read_data),
    .row_pending (row_pending),
    .row_write   (row_write),
    .row_number  (row_number),
    .format_map  (format_map),
    .stage_data  (stage_data)
  );

  // Tied low until the scan stage stitches the chains
  assign scan_out = '0;

endmodule
