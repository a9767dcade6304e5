library (efex_demo_ss) {
  time_unit : "1ps";
  cell (efex_demo) {
    pin (a) {
      direction : input;
      capacitance : 0.5;
    }
    pin (y) {
      direction : output;
    }
  }
}
