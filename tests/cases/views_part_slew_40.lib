/* Test part of a timing view at one input transition (flow/stages/view_slew_tables.py): one input, one setup and one hold check. */
library (bank_SS) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell (bank) {
    pin("cfg_addr[6]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("9.0");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("15.0");
        }
      }
    }
  }
}
