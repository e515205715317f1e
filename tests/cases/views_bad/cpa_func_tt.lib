/* Hand-written timing model: one input pin, mode func, corner tt */
library (cpa_func_tt) {
  time_unit : "1ns";
  nom_voltage : 1.80;
  cell ("cpa") {
    pin ("clk_core") {
      direction : input;
      capacitance : 0.002;
    }
  }
}
