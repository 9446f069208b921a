library (macro_no_power) {
  time_unit : "1ns";
  cell (macro_no_power) {
    area : 1.0;
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
