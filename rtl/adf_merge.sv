// Operand merge: the banks' slices ORed onto the operand bus.
// The packet's valid and error bits wait in the top while its rows are read in the
// banks, and meet the slices at stage 8. There the slices are ORed and every slot that
// two or more banks drive is flagged. Stage 9 folds the flags and the packet's errors
// into op_error and holds the causes for the status register.
module adf_merge
  import adf_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           packet_valid,
  input  logic [2:0]                     packet_error,
  input  logic [NUM_BANKS*SLOTS*8-1:0]   xb_data,
  input  logic [NUM_BANKS*SLOTS-1:0]     xb_byte_valid,
  output logic                           op_valid,
  output logic [SLOTS*8-1:0]             op_data,
  output logic [SLOTS-1:0]               op_byte_valid,
  output logic                           op_error,
  output logic [3:0]                     op_cause
);

  localparam int DELAY_STAGES = 4;

  // stages 4 to 7: packet state beside the banks
  logic [DELAY_STAGES-1:0]      valid_delay;
  logic [DELAY_STAGES-1:0][2:0] error_delay;

  always_ff @(posedge core_clk) begin
    valid_delay <= rst_n ? {valid_delay[DELAY_STAGES-2:0], packet_valid} : '0;
    error_delay <= rst_n ? {error_delay[DELAY_STAGES-2:0], packet_error} : '0;
  end

  // stage 8: OR of the slices and slot collisions
  // Bank c sits in the north row and bank c + COLUMNS below it in the south row, so each
  // column ORs its two slices into the bus from the west and passes one bus east. With an
  // odd bank count the last column has no south bank and takes its north slice alone. The
  // chain is kept through synthesis, which would otherwise rebuild it as one tree at the
  // east end, and the spine would then carry every bank's slice there.
  localparam int COLUMNS = (NUM_BANKS + 1) / 2;

  (* keep *) logic [COLUMNS:0][SLOTS*8-1:0] chain_data;
  (* keep *) logic [COLUMNS:0][SLOTS-1:0]   chain_valid;
  (* keep *) logic [COLUMNS:0][SLOTS-1:0]   chain_collision;

  assign chain_data[0] = '0;
  assign chain_valid[0] = '0;
  assign chain_collision[0] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [SLOTS*8-1:0] south_data;
    logic [SLOTS-1:0]   south_valid;

    if (c + COLUMNS < NUM_BANKS) begin : g_south
      assign south_data = xb_data[SLOTS*8*(c+COLUMNS) +: SLOTS*8];
      assign south_valid = xb_byte_valid[SLOTS*(c+COLUMNS) +: SLOTS];
    end else begin : g_no_south
      assign south_data = '0;
      assign south_valid = '0;
    end

    adf_merge_column u_column (
      .west_data      (chain_data[c]),
      .west_valid     (chain_valid[c]),
      .west_collision (chain_collision[c]),
      .north_data     (xb_data[SLOTS*8*c +: SLOTS*8]),
      .north_valid    (xb_byte_valid[SLOTS*c +: SLOTS]),
      .south_data     (south_data),
      .south_valid    (south_valid),
      .east_data      (chain_data[c+1]),
      .east_valid     (chain_valid[c+1]),
      .east_collision (chain_collision[c+1])
    );
  end

  logic [SLOTS*8-1:0] merged_data;
  logic [SLOTS-1:0]   merged_valid;
  logic [SLOTS-1:0]   collision;

  assign merged_data = chain_data[COLUMNS];
  assign merged_valid = chain_valid[COLUMNS];
  assign collision = chain_collision[COLUMNS];

  logic [SLOTS*8-1:0] merge_data;
  logic [SLOTS-1:0]   merge_valid;
  logic [SLOTS-1:0]   merge_collision;
  logic               merge_packet_valid;
  logic [2:0]         merge_packet_error;

  always_ff @(posedge core_clk) begin
    merge_data <= merged_data;
    merge_valid <= merged_valid;
    merge_collision <= collision;
    merge_packet_valid <= rst_n & valid_delay[DELAY_STAGES-1];
    merge_packet_error <= rst_n ? error_delay[DELAY_STAGES-1] : 3'b000;
  end

  // stage 9: east port registers
  logic [3:0] cause;

  assign cause = {|merge_collision, merge_packet_error};

  always_ff @(posedge core_clk) begin
    op_data <= merge_data;
    op_byte_valid <= merge_valid;
    op_valid <= rst_n & merge_packet_valid;
    op_error <= rst_n & (|cause);
    op_cause <= rst_n ? cause : 4'b0000;
  end

endmodule
