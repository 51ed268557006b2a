// Lookup front end: match results in, bank requests out.
// The port registers hold the four results, with each table ID already decoded to a
// one-hot select. In stage 2 every result picks its table's overhead word, computes its
// bank row and offset and is checked against the table and the row range, and the
// requests of the results that pass are registered for the banks. Bank conflicts
// between those requests are found in stage 3, beside the broadcast.
module adf_lookup
  import adf_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            mr_valid,
  input  logic [RESULTS-1:0]              mr_hit,
  input  logic [RESULTS*PTR_BITS-1:0]     mr_ptr,
  input  logic [RESULTS*TABLE_BITS-1:0]   mr_table,
  input  logic [TABLES*32-1:0]            overhead,
  output logic [RESULTS-1:0]              req_valid,
  output logic [RESULTS*BANK_BITS-1:0]    req_base_bank,
  output logic [RESULTS*2-1:0]            req_size,
  output logic [RESULTS*ROW_BITS-1:0]     req_row,
  output logic [RESULTS*OFFSET_BITS-1:0]  req_offset,
  output logic [RESULTS*FORMAT_BITS-1:0]  req_format,
  output logic                            packet_valid,
  output logic [2:0]                      packet_error
);

  // stage 1: port registers, table IDs one-hot
  logic                            valid_q;
  logic [RESULTS-1:0]              hit_q;
  logic [RESULTS*PTR_BITS-1:0]     ptr_q;
  logic [RESULTS-1:0][TABLES-1:0]  select_q;

  always_ff @(posedge core_clk) begin
    valid_q <= rst_n & mr_valid;
    hit_q <= rst_n ? mr_hit : '0;
    ptr_q <= mr_ptr;
  end

  for (genvar j = 0; j < RESULTS; j++) begin : g_select
    always_ff @(posedge core_clk) begin
      select_q[j] <= TABLES'(1) << mr_table[TABLE_BITS*j +: TABLE_BITS];
    end
  end

  // stage 2: overhead select and address per result
  localparam int SHIFTS = 5;

  logic [TABLES-1:0][SHIFTS-1:0] table_shift;
  logic [31:0]                   word [RESULTS];
  logic [SHIFTS-1:0]             shift_select [RESULTS];
  logic [RESULTS-1:0]            usable;
  logic [RESULTS-1:0]            in_range;
  logic [ROW_BITS-1:0]           row [RESULTS];
  logic [OFFSET_BITS-1:0]        offset [RESULTS];

  // The shift is decoded per table, ahead of the select, because it steers the
  // pointer slices on the longest path of the stage. Shifts 5 to 7 give no select.
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    assign table_shift[t] = SHIFTS'(1) << overhead[32*t+4 +: 3];
  end

  for (genvar j = 0; j < RESULTS; j++) begin : g_result
    always_comb begin
      word[j] = '0;
      shift_select[j] = '0;
      for (int t = 0; t < TABLES; t++) begin
        word[j] = word[j] | ({32{select_q[j][t]}} & overhead[32*t +: 32]);
        shift_select[j] = shift_select[j] | ({SHIFTS{select_q[j][t]}} & table_shift[t]);
      end
    end

    adf_address u_address (
      .enable       (word[j][0]),
      .indirect     (word[j][1]),
      .size         (word[j][3:2]),
      .shift_select (shift_select[j]),
      .base_bank    (word[j][11:9]),
      .base_row     (word[j][21:12]),
      .limit        (word[j][31:22]),
      .ptr          (ptr_q[PTR_BITS*j +: PTR_BITS]),
      .usable       (usable[j]),
      .in_range     (in_range[j]),
      .row          (row[j]),
      .offset       (offset[j])
    );
  end

  // active results and errors
  logic [RESULTS-1:0] hit;
  logic [RESULTS-1:0] active;
  logic               table_error;
  logic               range_error;

  assign hit = {RESULTS{valid_q}} & hit_q;
  assign active = hit & usable & in_range;
  assign table_error = |(hit & ~usable);
  assign range_error = |(hit & usable & ~in_range);

  // stage 2 registers: request broadcast and packet state
  logic       request_packet;
  logic [1:0] request_error;

  always_ff @(posedge core_clk) begin
    req_valid <= rst_n ? active : '0;
    request_packet <= rst_n & valid_q;
    request_error <= rst_n ? {range_error, table_error} : 2'b00;
  end

  for (genvar j = 0; j < RESULTS; j++) begin : g_request
    always_ff @(posedge core_clk) begin
      req_base_bank[BANK_BITS*j +: BANK_BITS] <= word[j][11:9];
      req_size[2*j +: 2] <= word[j][3:2];
      req_row[ROW_BITS*j +: ROW_BITS] <= row[j];
      req_offset[OFFSET_BITS*j +: OFFSET_BITS] <= offset[j];
      req_format[FORMAT_BITS*j +: FORMAT_BITS] <= word[j][8:7];
    end
  end

  // stage 3: banks claimed by each active request, conflicts between pairs
  logic [NUM_BANKS-1:0] claim [RESULTS];
  logic                 conflict;

  for (genvar j = 0; j < RESULTS; j++) begin : g_claim
    logic [BANK_BITS-1:0] base_bank;
    logic [1:0]           size;

    assign base_bank = req_base_bank[BANK_BITS*j +: BANK_BITS];
    assign size = req_size[2*j +: 2];

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      logic [BANK_BITS:0] distance;
      logic [BANK_BITS:0] entry_row;

      assign distance = (BANK_BITS+1)'(b + NUM_BANKS) - {1'b0, base_bank};
      assign entry_row = (distance >= (BANK_BITS+1)'(NUM_BANKS)) ? distance - (BANK_BITS+1)'(NUM_BANKS) : distance;
      assign claim[j][b] = req_valid[j] & (entry_row < ((BANK_BITS+1)'(1) << size));
    end
  end

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < RESULTS; i++) begin
      for (int k = 0; k < RESULTS; k++) begin
        if (k > i) begin
          conflict = conflict | (|(claim[i] & claim[k]));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    packet_valid <= rst_n & request_packet;
    packet_error <= rst_n ? {conflict, request_error} : 3'b000;
  end

endmodule
