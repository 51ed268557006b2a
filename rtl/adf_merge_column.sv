// One bank column's share of the operand merge.
// The slices of the column's two banks are ORed into the bus that arrives from the west, and
// a slot that two sources drive is flagged.
module adf_merge_column
  import adf_pkg::*;
(
  input  logic [SLOTS*8-1:0] west_data,
  input  logic [SLOTS-1:0]   west_valid,
  input  logic [SLOTS-1:0]   west_collision,
  input  logic [SLOTS*8-1:0] north_data,
  input  logic [SLOTS-1:0]   north_valid,
  input  logic [SLOTS*8-1:0] south_data,
  input  logic [SLOTS-1:0]   south_valid,
  output logic [SLOTS*8-1:0] east_data,
  output logic [SLOTS-1:0]   east_valid,
  output logic [SLOTS-1:0]   east_collision
);

  assign east_data = west_data | north_data | south_data;
  assign east_valid = west_valid | north_valid | south_valid;
  assign east_collision = west_collision | (west_valid & north_valid)
                        | (west_valid & south_valid) | (north_valid & south_valid);

endmodule
