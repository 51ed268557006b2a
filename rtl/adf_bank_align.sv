// Byte alignment of sub-row entries
module adf_bank_align
  import adf_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       row_valid,
  input  logic [ROW_BYTES*8-1:0]     row_data,
  input  logic [OFFSET_BITS-1:0]     row_offset,
  input  logic [FORMAT_MAP_BITS-1:0] row_format,

  output logic                       aligned_valid,
  output logic [ROW_BYTES*8-1:0]     aligned_data,
  output logic [FORMAT_MAP_BITS-1:0] aligned_format
);

  // Shift right by 8, 4, 2 and 1 bytes, filling with zero bytes
  logic [ROW_BYTES*8-1:0] shifted [OFFSET_BITS+1];

  assign shifted[OFFSET_BITS] = row_data;

  for (genvar level = OFFSET_BITS - 1; level >= 0; level--) begin : g_level
    assign shifted[level] = row_offset[level] ? (shifted[level+1] >> (8 << level)) : shifted[level+1];
  end

  // Stage 6 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_data <= shifted[0];
    aligned_format <= row_format;
  end

endmodule
