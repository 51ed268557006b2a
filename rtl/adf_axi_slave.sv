// AXI4-Lite slave and the configuration side of the bridge to the core.
// One access is taken at a time. The slave raises AWREADY and WREADY together once it
// has seen both valids, or ARREADY when a read is offered without a write, and holds
// the accepted access with a level request until the core side acknowledges it. The
// response is returned from the acknowledge, or as SLVERR when the core goes into reset.
module adf_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [15:2] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic [3:0]  bridge_wstrb,
  input  logic        bridge_busy,
  input  logic        bridge_ack,
  input  logic [1:0]  bridge_resp,
  input  logic [31:0] bridge_rdata
);

  localparam logic [1:0] SLVERR = 2'b10;

  // valid port registers
  logic awvalid_q;
  logic wvalid_q;
  logic arvalid_q;

  always_ff @(posedge cfg_clk) begin
    awvalid_q <= s_axi_awvalid;
    wvalid_q <= s_axi_wvalid;
    arvalid_q <= s_axi_arvalid;
  end

  // The reset pin gates the control flops next to its port register, so that every
  // READY and response valid is low from the edge that ends the first reset cycle.
  logic run;

  assign run = cfg_rst_n & rst_n;

  // The core reset's pin closes the slave to new accesses in the same way: its port register
  // still holds 1 at the first edge of the reset, and the core logic is in reset from the
  // edge after.

  // accept
  logic write_ready;
  logic read_ready;
  logic bvalid;
  logic rvalid;
  logic idle;
  logic open;
  logic write_offered;
  logic accepted;

  assign idle = ~write_ready & ~read_ready & ~bridge_req & ~bvalid & ~rvalid;
  assign open = idle & core_rst_n & core_rst_pin_n & ~bridge_busy;
  assign write_offered = awvalid_q & wvalid_q;
  assign accepted = write_ready | read_ready;

  // request and response
  logic       core_lost;
  logic       core_done;
  logic       respond;
  logic       respond_write;
  logic [1:0] resp;

  assign core_lost = ~core_rst_n & (accepted | bridge_req);
  assign core_done = core_rst_n & bridge_req & bridge_ack;
  assign respond = core_lost | core_done;
  assign respond_write = accepted ? write_ready : bridge_write;

  always_ff @(posedge cfg_clk) begin
    write_ready <= run & open & write_offered;
    read_ready <= run & open & arvalid_q & ~write_offered;
    bridge_req <= run & ((accepted & core_rst_n) | (bridge_req & ~respond));
    bvalid <= run & ((respond & respond_write) | (bvalid & ~s_axi_bready));
    rvalid <= run & ((respond & ~respond_write) | (rvalid & ~s_axi_rready));
  end

  always_ff @(posedge cfg_clk) begin
    if (!run) begin
      resp <= 2'b00;
    end else if (respond) begin
      resp <= core_done ? bridge_resp : SLVERR;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (respond && !respond_write) begin
      s_axi_rdata <= bridge_rdata;
    end
  end

  // access held for the core side
  always_ff @(posedge cfg_clk) begin
    if (accepted) begin
      bridge_write <= write_ready;
      bridge_addr <= write_ready ? s_axi_awaddr : s_axi_araddr;
      bridge_wdata <= s_axi_wdata;
      bridge_wstrb <= s_axi_wstrb;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_rvalid = rvalid;
  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;

endmodule
