library (occlusion_pme_func_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("occlusion_pme") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.7;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0;
    }
    bus("host_wr_data") {
      direction : input;
      pin("host_wr_data[1]") {
        direction : input;
        capacitance : 1.0;
      }
      pin("host_wr_data[0]") {
        direction : input;
        capacitance : 1.0;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
    }
    pin("spare_out") {
      direction : output;
    }
    pin("host_wr_ready") {
      direction : output;
    }
  }
}
