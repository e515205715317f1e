// ----------------------------------------------------------------------------
// cpa_clock_gate.sv
// Latch-based clock gate on the kit cell
// ----------------------------------------------------------------------------

module cpa_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_out)
  );

  // Pulse width check
  // The latch passes whole pulses of clk_in, so each high and low phase of
  // clk_out must last at least 40% of the 12.5 ns core period (5 ns). Times
  // are kept in picoseconds in a plain vector so that synthesis can read it.
  logic [63:0] last_edge_ps;

  always @(clk_out) begin
    assert ($isunknown(last_edge_ps) || last_edge_ps == 0 || $realtime / 1ps - last_edge_ps >= 5000)
      last_edge_ps = $realtime / 1ps;
    else
      $error("clk_out phase shorter than 5 ns");
  end

endmodule
