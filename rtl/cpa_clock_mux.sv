// ----------------------------------------------------------------------------
// cpa_clock_mux.sv
// Root clock mux on the kit cell
// ----------------------------------------------------------------------------

module cpa_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
