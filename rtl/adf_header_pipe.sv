// Header vector, two flop stages beside the lookup
module adf_header_pipe
  import adf_pkg::*;
(
  input  logic               core_clk,
  input  logic [HV_BITS-1:0] hv_in,
  output logic [HV_BITS-1:0] hv_out
);

  logic [HV_BITS-1:0] hv_stage;

  // west stage, then the east port register
  always_ff @(posedge core_clk) begin
    hv_stage <= hv_in;
    hv_out <= hv_stage;
  end

endmodule
