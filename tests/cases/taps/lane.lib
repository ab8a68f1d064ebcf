library (lane_case) {
  lu_table_template (slew_only) {
    variable_1 : input_net_transition;
    index_1 ("10, 100");
  }
  cell (pfx_lane) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (slew_only) {
          values ("240, 250");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (slew_only) {
          values ("250, 260");
        }
      }
    }
  }
}
