// Request select. The four broadcast requests are registered at the pins, and in the next cycle
// each one checks whether its entry has a row in this bank. The lowest such result gets the bank
// and its row enables one of the four SRAMs. When no result wants the bank, a waiting row command
// uses the SRAM instead.
module adf_bank_select
  import adf_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [BANK_BITS-1:0]           bank_id,

  input  logic [RESULTS-1:0]             req_valid,
  input  logic [RESULTS*BANK_BITS-1:0]   req_base_bank,
  input  logic [RESULTS*2-1:0]           req_size,
  input  logic [RESULTS*ROW_BITS-1:0]    req_row,
  input  logic [RESULTS*OFFSET_BITS-1:0] req_offset,
  input  logic [RESULTS*FORMAT_BITS-1:0] req_format,

  input  logic                           row_pending,
  input  logic                           row_write,
  input  logic [ROW_BITS-1:0]            row_number,
  output logic                           row_start,

  output logic [SRAMS-1:0]               sram_enable,
  output logic                           sram_write,
  output logic [SRAM_ADDR_BITS-1:0]      sram_addr,

  output logic                           lookup_valid,
  output logic [$clog2(SRAMS)-1:0]       lookup_sram,
  output logic [OFFSET_BITS-1:0]         lookup_offset,
  output logic [FORMAT_BITS-1:0]         lookup_format,
  output logic                           row_read
);

  localparam int SIZE_BITS = 2;
  localparam logic [BANK_BITS:0] BANK_COUNT = (BANK_BITS+1)'(NUM_BANKS);

  logic [RESULTS-1:0]             req_valid_q;
  logic [RESULTS*BANK_BITS-1:0]   req_base_bank_q;
  logic [RESULTS*SIZE_BITS-1:0]   req_size_q;
  logic [RESULTS*ROW_BITS-1:0]    req_row_q;
  logic [RESULTS*OFFSET_BITS-1:0] req_offset_q;
  logic [RESULTS*FORMAT_BITS-1:0] req_format_q;

  logic [RESULTS-1:0]             serve;
  logic                           lookup_hit;
  logic [ROW_BITS-1:0]            access_row;
  logic [OFFSET_BITS-1:0]         hit_offset;
  logic [FORMAT_BITS-1:0]         hit_format;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_base_bank_q <= req_base_bank;
    req_size_q <= req_size;
    req_row_q <= req_row;
    req_offset_q <= req_offset;
    req_format_q <= req_format;
  end

  // Entry rows that fall in this bank
  for (genvar j = 0; j < RESULTS; j++) begin : g_result
    logic [BANK_BITS-1:0] base_bank;
    logic [SIZE_BITS-1:0] size;
    logic [BANK_BITS:0]   distance;
    logic [BANK_BITS-1:0] entry_row;

    assign base_bank = req_base_bank_q[j*BANK_BITS +: BANK_BITS];
    assign size = req_size_q[j*SIZE_BITS +: SIZE_BITS];

    // One conditional subtraction does the modulo, since both bank numbers are below NUM_BANKS
    assign distance = BANK_COUNT + {1'b0, bank_id} - {1'b0, base_bank};
    assign entry_row = (distance >= BANK_COUNT) ? BANK_BITS'(distance - BANK_COUNT) : distance[BANK_BITS-1:0];

    assign serve[j] = req_valid_q[j] && ((entry_row >> size) == '0);
  end

  // Lowest result wins, otherwise the row command's row
  always_comb begin
    lookup_hit = 1'b0;
    access_row = row_number;
    hit_offset = '0;
    hit_format = '0;
    for (int j = RESULTS - 1; j >= 0; j--) begin
      if (serve[j]) begin
        lookup_hit = 1'b1;
        access_row = req_row_q[j*ROW_BITS +: ROW_BITS];
        hit_offset = req_offset_q[j*OFFSET_BITS +: OFFSET_BITS];
        hit_format = req_format_q[j*FORMAT_BITS +: FORMAT_BITS];
      end
    end
  end

  assign row_start = row_pending & ~lookup_hit;

  // SRAM inputs
  for (genvar i = 0; i < SRAMS; i++) begin : g_enable
    assign sram_enable[i] = (lookup_hit | row_pending) && (access_row[ROW_BITS-1:SRAM_ADDR_BITS] == $clog2(SRAMS)'(i));
  end

  assign sram_write = row_start & row_write;
  assign sram_addr = access_row[SRAM_ADDR_BITS-1:0];

  // Stage 4 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      row_read <= 1'b0;
    end else begin
      lookup_valid <= lookup_hit;
      row_read <= row_start & ~row_write;
    end
  end

  always_ff @(posedge clk) begin
    lookup_sram <= access_row[ROW_BITS-1:SRAM_ADDR_BITS];
    lookup_offset <= hit_offset;
    lookup_format <= hit_format;
  end

endmodule
