// Configuration registers of the bank. An access is registered at the pins and decoded in the next
// cycle, where a write opens the clock gates of the bytes it strobes and is acknowledged at the
// following edge. A read registers its decoded word select there, and the selected word goes to
// cfg_rdata with the acknowledge one edge later. A row command waits for request select
// to find an idle slot, and is acknowledged once the SRAM has the write or READBACK has the row,
// or with cfg_error if it waits ROW_TIMEOUT_CYCLES.
module adf_bank_config
  import adf_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic [BANK_BITS-1:0]               bank_id,

  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic [BANK_BITS-1:0]               cfg_bank,
  input  logic [CFG_ADDR_BITS-1:0]           cfg_addr,
  input  logic [31:0]                        cfg_wdata,
  input  logic [3:0]                         cfg_wstrb,
  output logic                               cfg_ack,
  output logic                               cfg_error,
  output logic [31:0]                        cfg_rdata,

  input  logic                               row_start,
  input  logic                               row_read,
  input  logic [ROW_BYTES*8-1:0]             read_data,
  output logic                               row_pending,
  output logic                               row_write,
  output logic [ROW_BITS-1:0]                row_number,

  output logic [FORMATS*FORMAT_MAP_BITS-1:0] format_map,
  output logic [ROW_BYTES*8-1:0]             stage_data
);

  localparam int WORD_BITS = 32;
  localparam int FORMAT_WORDS = FORMAT_MAP_BITS / WORD_BITS;
  localparam int ROW_WORDS = ROW_BYTES * 8 / WORD_BITS;
  localparam int READ_WORDS = FORMATS * FORMAT_WORDS + 2 * ROW_WORDS;
  localparam int TIMER_BITS = $clog2(ROW_TIMEOUT_CYCLES);

  // Word addresses in the bank window
  localparam int FORMAT_ADDR = 'h00;
  localparam int FORMAT_STRIDE = 'h10;
  localparam int STAGE_ADDR = 'h40;
  localparam int ROW_CMD_ADDR = 'h80;
  localparam int READBACK_ADDR = 'hC0;

  localparam int ROW_CMD_WRITE_BIT = 16;

  logic                     cfg_valid_q;
  logic                     cfg_write_q;
  logic [BANK_BITS-1:0]     cfg_bank_q;
  logic [CFG_ADDR_BITS-1:0] cfg_addr_q;
  logic [WORD_BITS-1:0]     cfg_wdata_q;
  logic [3:0]               cfg_wstrb_q;

  logic                     selected;
  logic                     write_access;
  logic                     read_access;
  logic [WORD_BITS-1:0]     write_data;
  logic                     row_command;
  logic                     row_expired;
  logic [TIMER_BITS-1:0]    row_timer;
  logic [ROW_BYTES*8-1:0]   readback;
  logic [READ_WORDS-1:0]    read_hits;
  logic [READ_WORDS-1:0]    read_select;
  logic                     read_valid;
  logic [WORD_BITS-1:0]     read_terms [READ_WORDS];
  logic [WORD_BITS-1:0]     read_word;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_bank_q <= cfg_bank;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    cfg_wstrb_q <= cfg_wstrb;
  end

  // Access decode
  assign selected = cfg_valid_q && (cfg_bank_q == bank_id);
  assign write_access = selected & cfg_write_q;
  assign read_access = selected & ~cfg_write_q;

  // Zero in reset, when every gate below is open, so the gated words clear
  assign write_data = cfg_wdata_q & {WORD_BITS{reset_n}};

  // Format maps
  for (genvar f = 0; f < FORMATS; f++) begin : g_format
    for (genvar w = 0; w < FORMAT_WORDS; w++) begin : g_word
      logic                 word_hit;
      logic [WORD_BITS-1:0] word_value;

      assign word_hit = (cfg_addr_q == CFG_ADDR_BITS'(FORMAT_ADDR + FORMAT_STRIDE * f + w));

      adf_bank_config_word u_word (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (scan_en),
        .write       (write_access & word_hit),
        .strobe      (cfg_wstrb_q),
        .data        (write_data),
        .value       (word_value)
      );

      assign format_map[f*FORMAT_MAP_BITS + w*WORD_BITS +: WORD_BITS] = word_value;
      assign read_hits[f*FORMAT_WORDS + w] = word_hit;
      assign read_terms[f*FORMAT_WORDS + w] = {WORD_BITS{read_select[f*FORMAT_WORDS + w]}} & word_value;
    end
  end

  // Staging buffer
  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_stage
    logic                 word_hit;
    logic [WORD_BITS-1:0] word_value;

    assign word_hit = (cfg_addr_q == CFG_ADDR_BITS'(STAGE_ADDR + w));

    adf_bank_config_word u_word (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .write       (write_access & word_hit),
      .strobe      (cfg_wstrb_q),
      .data        (write_data),
      .value       (word_value)
    );

    assign stage_data[w*WORD_BITS +: WORD_BITS] = word_value;
    assign read_hits[FORMATS*FORMAT_WORDS + w] = word_hit;
    assign read_terms[FORMATS*FORMAT_WORDS + w] = {WORD_BITS{read_select[FORMATS*FORMAT_WORDS + w]}} & word_value;
  end

  // Row read-back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback <= '0;
    end else if (row_read) begin
      readback <= read_data;
    end
  end

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_readback
    logic word_hit;

    assign word_hit = (cfg_addr_q == CFG_ADDR_BITS'(READBACK_ADDR + w));
    assign read_hits[FORMATS*FORMAT_WORDS + ROW_WORDS + w] = word_hit;
    assign read_terms[FORMATS*FORMAT_WORDS + ROW_WORDS + w] = {WORD_BITS{read_select[FORMATS*FORMAT_WORDS + ROW_WORDS + w]}} & readback[w*WORD_BITS +: WORD_BITS];
  end

  // Read select
  // The decoded word select is registered, so that the address decode and the OR of 48 words
  // gathered from across the bank each get a cycle. In one cycle the path missed setup at SS by
  // 146 ps on global-route parasitics (cfg_addr_q to cfg_rdata). The bridge waits for cfg_ack,
  // so the extra cycle only lengthens a read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= '0;
      read_valid <= 1'b0;
    end else begin
      read_select <= read_access ? read_hits : '0;
      read_valid <= read_access;
    end
  end

  always_comb begin
    read_word = '0;
    for (int r = 0; r < READ_WORDS; r++) begin
      read_word = read_word | read_terms[r];
    end
  end

  // Row command
  assign row_command = write_access && (cfg_addr_q == CFG_ADDR_BITS'(ROW_CMD_ADDR)) && (cfg_wstrb_q != '0);
  assign row_expired = row_pending && !row_start && (row_timer == TIMER_BITS'(ROW_TIMEOUT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
      row_timer <= '0;
    end else if (row_command) begin
      row_pending <= 1'b1;
      row_timer <= '0;
    end else if (row_pending) begin
      row_pending <= !(row_start || row_expired);
      row_timer <= row_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_command) begin
      row_number <= cfg_wdata_q[ROW_BITS-1:0];
      row_write <= cfg_wdata_q[ROW_CMD_WRITE_BIT];
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= (write_access && !row_command) || read_valid || (row_start && row_write) || row_read
                 || row_expired;
      cfg_error <= row_expired;
      // read_select is zero except in the cycle after a read, so read_word is too.
      cfg_rdata <= read_word;
    end
  end

endmodule
