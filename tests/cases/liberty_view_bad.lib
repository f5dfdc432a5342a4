/* view_block with a missing output bit, an input without any arc and an input without hold */
library (view_block_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("view_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("5");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[1]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
        }
      }
      pin("data_in[0]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("5");
          }
        }
      }
    }
    pin("valid_in") {
      direction : input;
      capacitance : 0.5;
    }
    pin("data_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("60");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("scan_in") {
      direction : input;
    }
    pin("scan_out") {
      direction : output;
    }
  }
}
