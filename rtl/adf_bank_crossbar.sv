// Crossbar slice. Every operand slot decodes its 4-bit source byte from the format and picks that
// byte of the aligned row with a 16:1 AND-OR select. A slot carries a byte and its valid only when
// the bank holds a lookup row and the format marks the slot valid, otherwise it is zero, so the
// top can merge the slices of all banks by OR.
module adf_bank_crossbar
  import adf_pkg::*;
(
  input  logic                       clk,

  input  logic                       aligned_valid,
  input  logic [ROW_BYTES*8-1:0]     aligned_data,
  input  logic [FORMAT_MAP_BITS-1:0] aligned_format,

  output logic [SLOTS*8-1:0]         xb_data,
  output logic [SLOTS-1:0]           xb_byte_valid
);

  logic [SLOTS*8-1:0] slot_data;
  logic [SLOTS-1:0]   slot_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [OFFSET_BITS-1:0] source;
    logic [ROW_BYTES-1:0]   source_select;
    logic [7:0]             source_byte;

    assign source = aligned_format[slot*SLOT_FIELD_BITS +: OFFSET_BITS];
    assign source_select = ROW_BYTES'(1) << source;

    always_comb begin
      source_byte = '0;
      for (int i = 0; i < ROW_BYTES; i++) begin
        source_byte = source_byte | ({8{source_select[i]}} & aligned_data[8*i +: 8]);
      end
    end

    assign slot_valid[slot] = aligned_valid & aligned_format[slot*SLOT_FIELD_BITS + OFFSET_BITS];
    assign slot_data[8*slot +: 8] = {8{slot_valid[slot]}} & source_byte;
  end

  // Stage 7 registers, zero while no lookup row is held
  always_ff @(posedge clk) begin
    xb_byte_valid <= slot_valid;
    xb_data <= slot_data;
  end

endmodule
