/* hand-written view of a two-port level, in the form the flow's views take */
library (mini_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.2,8.2");
  }
  cell ("mini") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("din") {
      pin("din[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("-150.0,-140.0",\
                   "-160.0,-150.0");
          }
          fall_constraint(constraint) {
            values("-170.0,-160.0",\
                   "-180.0,-170.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("260.0,255.0",\
                   "270.0,265.0");
          }
          fall_constraint(constraint) {
            values("280.0,275.0",\
                   "290.0,285.0");
          }
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("600.0,640.0",\
                 "620.0,660.0");
        }
        cell_fall(delay) {
          values("610.0,650.0",\
                 "630.0,670.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("700.0,740.0",\
                 "720.0,760.0");
        }
        cell_fall(delay) {
          values("710.0,750.0",\
                 "730.0,770.0");
        }
      }
    }
  }
}
