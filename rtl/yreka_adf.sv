// Yreka-ADF top: lookup, configuration, merge and the bank partitions
module yreka_adf
  import adf_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            cfg_clk,
  input  logic                            core_rst_n,
  input  logic                            cfg_rst_n,
  input  logic                            mr_valid,
  input  logic [RESULTS-1:0]              mr_hit,
  input  logic [RESULTS*PTR_BITS-1:0]     mr_ptr,
  input  logic [RESULTS*TABLE_BITS-1:0]   mr_table,
  input  logic [HV_BITS-1:0]              hv_in,
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                     s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  input  logic [31:0]                     s_axi_wdata,
  input  logic [3:0]                      s_axi_wstrb,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  output logic [1:0]                      s_axi_bresp,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                     s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,
  output logic [31:0]                     s_axi_rdata,
  output logic [1:0]                      s_axi_rresp,
  output logic                            op_valid,
  output logic [SLOTS*8-1:0]              op_data,
  output logic [SLOTS-1:0]                op_byte_valid,
  output logic                            op_error,
  output logic [HV_BITS-1:0]              hv_out,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]      scan_out
);

  localparam int BANK_CHAINS = NUM_BANKS * BANK_SCAN_CHAINS;

  // reset port registers, and one more for the banks
  logic core_rst_n_q;
  logic cfg_rst_n_q;
  logic bank_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    bank_rst_n <= core_rst_n_q;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n_q <= cfg_rst_n;
  end

  // header vector
  adf_header_pipe u_header_pipe (
    .core_clk (core_clk),
    .hv_in    (hv_in),
    .hv_out   (hv_out)
  );

  // overhead table and lookup
  logic [TABLES*32-1:0]           overhead;
  logic                           overhead_write;
  logic [TABLE_BITS-1:0]          overhead_table;
  logic [RESULTS-1:0]             req_valid;
  logic [RESULTS*BANK_BITS-1:0]   req_base_bank;
  logic [RESULTS*2-1:0]           req_size;
  logic [RESULTS*ROW_BITS-1:0]    req_row;
  logic [RESULTS*OFFSET_BITS-1:0] req_offset;
  logic [RESULTS*FORMAT_BITS-1:0] req_format;
  logic                           packet_valid;
  logic [2:0]                     packet_error;
  logic                           cfg_write;
  logic [31:0]                    cfg_wdata;
  logic [3:0]                     cfg_wstrb;
  logic [31:0]                    write_data;
  logic [3:0]                     write_strobe;

  adf_overhead u_overhead (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q),
    .scan_en     (scan_en),
    .write       (overhead_write),
    .write_table (overhead_table),
    .wstrb       (write_strobe),
    .wdata       (write_data),
    .words       (overhead)
  );

  adf_lookup u_lookup (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .mr_valid      (mr_valid),
    .mr_hit        (mr_hit),
    .mr_ptr        (mr_ptr),
    .mr_table      (mr_table),
    .overhead      (overhead),
    .req_valid     (req_valid),
    .req_base_bank (req_base_bank),
    .req_size      (req_size),
    .req_row       (req_row),
    .req_offset    (req_offset),
    .req_format    (req_format),
    .packet_valid  (packet_valid),
    .packet_error  (packet_error)
  );

  // AXI4-Lite slave and bridge
  logic        bridge_req;
  logic        bridge_write;
  logic [15:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic [3:0]  bridge_wstrb;
  logic        bridge_busy;
  logic        bridge_ack;
  logic [1:0]  bridge_resp;
  logic [31:0] bridge_rdata;

  adf_axi_slave u_axi_slave (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .rst_n         (cfg_rst_n_q),
    .core_rst_n    (core_rst_n_q),
    .core_rst_pin_n(core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[15:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[15:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .bridge_req    (bridge_req),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_wstrb  (bridge_wstrb),
    .bridge_busy   (bridge_busy),
    .bridge_ack    (bridge_ack),
    .bridge_resp   (bridge_resp),
    .bridge_rdata  (bridge_rdata)
  );

  logic [4:0]                 status;
  logic [31:0]                error_count;
  logic [4:0]                 status_clear;
  logic [3:0]                 count_write;
  logic                       timeout;
  logic                       cfg_valid;
  logic [BANK_BITS-1:0]       cfg_bank;
  logic [CFG_ADDR_BITS-1:0]   cfg_addr;
  logic [NUM_BANKS-1:0]       cfg_ack;
  logic [NUM_BANKS-1:0]       cfg_error;
  logic [NUM_BANKS*32-1:0]    cfg_rdata;

  adf_cfg_bridge u_cfg_bridge (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_q),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_wstrb   (bridge_wstrb),
    .bridge_busy    (bridge_busy),
    .bridge_ack     (bridge_ack),
    .bridge_resp    (bridge_resp),
    .bridge_rdata   (bridge_rdata),
    .overhead       (overhead),
    .overhead_write (overhead_write),
    .overhead_table (overhead_table),
    .status         (status),
    .error_count    (error_count),
    .status_clear   (status_clear),
    .count_write    (count_write),
    .timeout        (timeout),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_bank       (cfg_bank),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_ack        (cfg_ack),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata)
  );

  // banks
  logic [NUM_BANKS*SLOTS*8-1:0] xb_data;
  logic [NUM_BANKS*SLOTS-1:0]   xb_byte_valid;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    adf_bank u_bank (
      .core_clk      (core_clk),
      .bank_rst_n    (bank_rst_n),
      .bank_id       (BANK_BITS'(b)),
      .req_valid     (req_valid),
      .req_base_bank (req_base_bank),
      .req_size      (req_size),
      .req_row       (req_row),
      .req_offset    (req_offset),
      .req_format    (req_format),
      .cfg_valid     (cfg_valid),
      .cfg_write     (cfg_write),
      .cfg_bank      (cfg_bank),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .cfg_wstrb     (cfg_wstrb),
      .cfg_ack       (cfg_ack[b]),
      .cfg_error     (cfg_error[b]),
      .cfg_rdata     (cfg_rdata[32*b +: 32]),
      .xb_data       (xb_data[SLOTS*8*b +: SLOTS*8]),
      .xb_byte_valid (xb_byte_valid[SLOTS*b +: SLOTS]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[BANK_SCAN_CHAINS*b +: BANK_SCAN_CHAINS]),
      .scan_out      (scan_out[BANK_SCAN_CHAINS*b +: BANK_SCAN_CHAINS])
    );
  end

  // merge and status
  logic [3:0] op_cause;

  adf_merge u_merge (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .packet_valid  (packet_valid),
    .packet_error  (packet_error),
    .xb_data       (xb_data),
    .xb_byte_valid (xb_byte_valid),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_byte_valid (op_byte_valid),
    .op_error      (op_error),
    .op_cause      (op_cause)
  );

  adf_status u_status (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n_q),
    .packet_error (op_error),
    .packet_cause (op_cause),
    .timeout      (timeout),
    .status_clear (status_clear),
    .count_write  (count_write),
    .wdata        (write_data),
    .status       (status),
    .error_count  (error_count)
  );

  // The top's own chains are stitched by the scan stage, which drives these outputs.
  assign scan_out[TOP_SCAN_CHAINS-1:BANK_CHAINS] = '0;

endmodule
