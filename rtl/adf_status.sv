// STATUS and ERROR_COUNT
module adf_status (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        packet_error,
  input  logic [3:0]  packet_cause,
  input  logic        timeout,
  input  logic [4:0]  status_clear,
  input  logic [3:0]  count_write,
  input  logic [31:0] wdata,
  output logic [4:0]  status,
  output logic [31:0] error_count
);

  // sticky bits, a set beats a clear
  always_ff @(posedge core_clk) begin
    status <= rst_n ? ((status & ~status_clear) | {timeout, packet_cause}) : 5'b00000;
  end

  // saturating count, a write beats the increment
  logic [31:0] written;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign written[8*i +: 8] = count_write[i] ? wdata[8*i +: 8] : error_count[8*i +: 8];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (|count_write) begin
      error_count <= written;
    end else if (packet_error && !(&error_count)) begin
      error_count <= error_count + 32'd1;
    end
  end

endmodule
