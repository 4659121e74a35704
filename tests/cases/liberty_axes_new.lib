/* ============================================================================
 * liberty_axes_new.lib - newer model for the Liberty comparison
 * ============================================================================ */
library (liberty_axes) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80");
    index_2("5,20,80");
  }
  lu_table_template(delay_slew) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");    /* second slew point moved */
    index_2("5,20,80");
  }
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,80");
    index_2("0,20,80");
  }
  lu_table_template(pulse) {
    variable_1 : related_pin_transition;
    index_1("0,20,80");
  }

  cell (liberty_axes) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(pulse) {
          /* 0.4 ps later, under the threshold */
          values("40.0,41.9,44.0");
        }
      }
    }
    pin("axes_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_slew) {
          values("50.0,61.0,95.0",\
                 "54.0,65.0,99.0",\
                 "63.0,74.0,108.0");
        }
      }
    }
    pin("size_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_fall(delay) {
          index_2("5,80");    /* middle load point dropped */
          values("48.0,90.0",\
                 "52.0,94.0",\
                 "61.0,103.0");
        }
      }
    }
    pin("moved_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          /* middle point 2.5 ps later */
          values("12.0,14.0,20.0",\
                 "10.0,14.5,18.0",\
                 "5.0,7.0,13.0");
        }
      }
    }
    pin("steady_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("8.0,6.5,2.0",\
                 "9.5,8.0,3.5",\
                 "13.0,11.5,7.0");
        }
      }
    }
  }
}
