// Action data SRAMs and read select
module adf_bank_memory
  import adf_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic [SRAMS-1:0]                   sram_enable,
  input  logic                               sram_write,
  input  logic [SRAM_ADDR_BITS-1:0]          sram_addr,
  input  logic [ROW_BYTES*8-1:0]             stage_data,

  input  logic                               lookup_valid,
  input  logic [$clog2(SRAMS)-1:0]           lookup_sram,
  input  logic [OFFSET_BITS-1:0]             lookup_offset,
  input  logic [FORMAT_BITS-1:0]             lookup_format,
  input  logic [FORMATS*FORMAT_MAP_BITS-1:0] format_map,

  output logic [ROW_BYTES*8-1:0]             read_data,
  output logic                               row_valid,
  output logic [ROW_BYTES*8-1:0]             row_data,
  output logic [OFFSET_BITS-1:0]             row_offset,
  output logic [FORMAT_MAP_BITS-1:0]         row_format
);

  logic [ROW_BYTES*8-1:0]     sram_data [SRAMS];
  logic [FORMAT_MAP_BITS-1:0] formats [FORMATS];

  for (genvar i = 0; i < SRAMS; i++) begin : g_sram
    adf_sram u_sram (
      .clk    (clk),
      .enable (sram_enable[i]),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (stage_data),
      .rdata  (sram_data[i])
    );
  end

  // Pick by the registered index rather than OR the outputs, because an SRAM that was not enabled
  // returns unknown data
  assign read_data = sram_data[lookup_sram];

  // Format of the lookup
  for (genvar f = 0; f < FORMATS; f++) begin : g_format
    assign formats[f] = format_map[f*FORMAT_MAP_BITS +: FORMAT_MAP_BITS];
  end

  // Stage 5 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= read_data;
    row_offset <= lookup_offset;
    row_format <= formats[lookup_format];
  end

endmodule
