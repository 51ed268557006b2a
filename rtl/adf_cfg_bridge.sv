// Core side of the configuration bridge.
// A request from the slave is taken into core registers and shows busy until its
// acknowledge falls again. In the next cycle the address is decoded: top registers are
// read or written at once, unmapped addresses answer DECERR, and bank window accesses
// go out as a one-cycle cfg_valid, registered twice on the way, and wait for the bank's
// cfg_ack.
module adf_cfg_bridge
  import adf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         bridge_req,
  input  logic                         bridge_write,
  input  logic [15:2]                  bridge_addr,
  input  logic [31:0]                  bridge_wdata,
  input  logic [3:0]                   bridge_wstrb,
  output logic                         bridge_busy,
  output logic                         bridge_ack,
  output logic [1:0]                   bridge_resp,
  output logic [31:0]                  bridge_rdata,
  input  logic [TABLES*32-1:0]         overhead,
  output logic                         overhead_write,
  output logic [TABLE_BITS-1:0]        overhead_table,
  input  logic [4:0]                   status,
  input  logic [31:0]                  error_count,
  output logic [4:0]                   status_clear,
  output logic [3:0]                   count_write,
  output logic                         timeout,
  output logic [31:0]                  write_data,
  output logic [3:0]                   write_strobe,
  output logic                         cfg_valid,
  output logic                         cfg_write,
  output logic [BANK_BITS-1:0]         cfg_bank,
  output logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  output logic [31:0]                  cfg_wdata,
  output logic [3:0]                   cfg_wstrb,
  input  logic [NUM_BANKS-1:0]         cfg_ack,
  input  logic [NUM_BANKS-1:0]         cfg_error,
  input  logic [NUM_BANKS*32-1:0]      cfg_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // access taken from the slave
  logic        take;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;

  assign take = bridge_req & ~bridge_busy;

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= bridge_write;
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
      access_wstrb <= bridge_wstrb;
    end
  end

  // top register decode
  logic top_space;
  logic overhead_hit;
  logic status_hit;
  logic count_hit;
  logic info_hit;
  logic top_hit;

  assign top_space = (access_addr[15:7] == '0);
  assign overhead_hit = top_space & ~access_addr[6];
  assign status_hit = top_space & (access_addr[6:2] == 5'h10);
  assign count_hit = top_space & (access_addr[6:2] == 5'h11);
  assign info_hit = top_space & (access_addr[6:2] == 5'h12);
  assign top_hit = overhead_hit | status_hit | count_hit | info_hit;

  // bank window decode, on word offsets within the window
  logic [9:0] window_word;
  logic       format_hit;
  logic       stage_hit;
  logic       command_hit;
  logic       readback_hit;
  logic       bank_hit;

  assign window_word = access_addr[11:2];
  assign format_hit = (window_word[9:6] == 4'h0) & (window_word[3:0] < 4'd10);
  assign stage_hit = (window_word[9:2] == 8'h10);
  assign command_hit = (window_word == 10'h080);
  assign readback_hit = (window_word[9:2] == 8'h30);
  assign bank_hit = access_addr[15] & (32'(access_addr[14:12]) < NUM_BANKS) & (format_hit | stage_hit | command_hit | readback_hit);

  // top register read
  logic [31:0] overhead_word [TABLES];
  logic [31:0] table_word;
  logic [31:0] top_rdata;

  for (genvar t = 0; t < TABLES; t++) begin : g_word
    assign overhead_word[t] = overhead[32*t +: 32];
  end

  assign table_word = overhead_word[access_addr[5:2]];

  always_comb begin
    top_rdata = '0;
    if (overhead_hit) begin
      top_rdata = table_word;
    end
    if (status_hit) begin
      top_rdata = {27'd0, status};
    end
    if (count_hit) begin
      top_rdata = error_count;
    end
    if (info_hit) begin
      top_rdata = 32'(NUM_BANKS);
    end
  end

  // bank answers
  // The OR of the eight answers is registered in the spine before the bridge uses it,
  // because the east banks are about 400 um from the bridge and one cycle cannot carry
  // their answer through the OR and the response mux.
  logic [31:0] answer_rdata;
  logic        bank_ack;
  logic        bank_error;
  logic [31:0] bank_rdata;

  always_comb begin
    answer_rdata = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      answer_rdata = answer_rdata | cfg_rdata[32*b +: 32];
    end
  end

  always_ff @(posedge core_clk) begin
    bank_ack <= rst_n & (|cfg_ack);
    bank_error <= |(cfg_ack & cfg_error);
    bank_rdata <= answer_rdata;
  end

  // handshake and bank wait
  logic decode;
  logic bank_request;
  logic bank_wait;
  logic top_done;
  logic bank_done;

  assign top_done = decode & ~bank_hit;
  assign bank_done = bank_wait & bank_ack;

  always_ff @(posedge core_clk) begin
    bridge_busy <= rst_n & (take | (bridge_busy & ~(bridge_ack & ~bridge_req)));
    decode <= rst_n & take;
    bank_request <= rst_n & decode & bank_hit;
    bank_wait <= rst_n & ((decode & bank_hit) | (bank_wait & ~bank_ack));
    bridge_ack <= rst_n & (top_done | bank_done | (bridge_ack & bridge_req));
  end

  always_ff @(posedge core_clk) begin
    if (top_done) begin
      bridge_resp <= top_hit ? OKAY : DECERR;
      bridge_rdata <= top_rdata;
    end else if (bank_done) begin
      bridge_resp <= bank_error ? SLVERR : OKAY;
      bridge_rdata <= bank_rdata;
    end
  end

  // top register writes
  logic top_write;

  assign top_write = decode & access_write;
  assign overhead_write = top_write & overhead_hit;
  assign overhead_table = access_addr[5:2];
  assign status_clear = (top_write & status_hit & access_wstrb[0]) ? access_wdata[4:0] : 5'b00000;
  assign count_write = (top_write & count_hit) ? access_wstrb : 4'b0000;
  assign timeout = bank_done & bank_error;
  assign write_data = access_wdata;
  assign write_strobe = access_wstrb;

  // bank configuration bus
  // The bus is registered once more in the spine, because the east banks are about
  // 400 um from the bridge and one cycle cannot carry it there. The access registers
  // hold still until the acknowledge, so the copy needs no enable.
  always_ff @(posedge core_clk) begin
    cfg_valid <= rst_n & bank_request;
    cfg_write <= access_write;
    cfg_bank <= access_addr[14:12];
    cfg_addr <= access_addr[9:2];
    cfg_wdata <= access_wdata;
    cfg_wstrb <= access_wstrb;
  end

endmodule
