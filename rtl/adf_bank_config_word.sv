// Configuration word behind four byte clock gates
module adf_bank_config_word (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] data,
  output logic [31:0] value
);

  for (genvar b = 0; b < 4; b++) begin : g_byte
    logic       byte_enable;
    logic       byte_clk;
    logic [7:0] byte_value;

    // Open in reset as well, or a reset without a write would leave the old byte
    assign byte_enable = (write & strobe[b]) | ~reset_n;

    adf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (test_enable),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      byte_value <= data[8*b +: 8];
    end

    assign value[8*b +: 8] = byte_value;
  end

endmodule
