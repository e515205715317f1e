/* Hand-written timing model: one input pin, mode shift, corner ff */
library (cpa_shift_ff) {
  time_unit : "1ns";
  nom_voltage : 1.95;
  cell ("cpa") {
    pin ("clk_core") {
      direction : input;
      capacitance : 0.002;
    }
  }
}
