/* Hand-written timing model: one input pin, mode func, corner ss */
library (cpa_func_ss) {
  time_unit : "1ns";
  nom_voltage : 1.60;
  cell ("cpa") {
    pin ("clk_core") {
      direction : input;
      capacitance : 0.002;
    }
  }
}
