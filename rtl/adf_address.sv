// Bank row, byte offset and range check of one lookup result
module adf_address
  import adf_pkg::*;
(
  input  logic                   enable,
  input  logic                   indirect,
  input  logic [1:0]             size,
  input  logic [4:0]             shift_select,
  input  logic [BANK_BITS-1:0]   base_bank,
  input  logic [ROW_BITS-1:0]    base_row,
  input  logic [ROW_BITS-1:0]    limit,
  input  logic [PTR_BITS-1:0]    ptr,
  output logic                   usable,
  output logic                   in_range,
  output logic [ROW_BITS-1:0]    row,
  output logic [OFFSET_BITS-1:0] offset
);

  localparam int SHIFTS = 5;

  // table check
  logic size_legal;
  logic shift_legal;
  logic bank_legal;

  assign size_legal = (size != 2'd3);
  assign shift_legal = shift_select[0] | ((size == 2'd0) & (|shift_select));
  assign bank_legal = (32'(base_bank) < NUM_BANKS);
  assign usable = enable & size_legal & shift_legal & bank_legal;

  // index and sub-row offset for every shift
  logic [SHIFTS-1:0]      index_fits;
  logic [ROW_BITS-1:0]    index_alt [SHIFTS];
  logic [OFFSET_BITS-1:0] offset_alt [SHIFTS];

  for (genvar s = 0; s < SHIFTS; s++) begin : g_shift
    assign index_fits[s] = ~|ptr[PTR_BITS-1:ROW_BITS+s];
    assign index_alt[s] = ptr[s +: ROW_BITS];
    assign offset_alt[s] = OFFSET_BITS'({ptr[OFFSET_BITS-1:0], OFFSET_BITS'(0)} >> s);
  end

  logic                fits;
  logic [ROW_BITS-1:0] index;

  always_comb begin
    fits = 1'b0;
    index = '0;
    offset = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      fits = fits | (shift_select[s] & index_fits[s]);
      index = index | ({ROW_BITS{shift_select[s]}} & index_alt[s]);
      offset = offset | ({OFFSET_BITS{shift_select[s]}} & offset_alt[s]);
    end
  end

  // The direct check base_row + index <= limit is written as one three-operand sum
  // tested against 1024, which synthesis builds as a carry-save layer and one carry
  // chain instead of an adder followed by a comparator.
  logic [1:0] direct_over;
  logic       direct_ok;
  logic       indirect_ok;

  assign direct_over = 2'(({2'b00, base_row} + {2'b00, index} + {2'b00, ~limit}) >> ROW_BITS);
  assign direct_ok = (direct_over == 2'b00);
  assign indirect_ok = (index >= base_row) & (index <= limit);

  // direct and indirect side by side, chosen last
  assign row = indirect ? index : (base_row + index);
  assign in_range = fits & (indirect ? indirect_ok : direct_ok);

endmodule
