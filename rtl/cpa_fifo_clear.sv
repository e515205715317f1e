// ----------------------------------------------------------------------------
// cpa_fifo_clear.sv
// Clear of a FIFO while both sides are in reset
// ----------------------------------------------------------------------------

module cpa_fifo_clear (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  output logic clear_n
);

  logic [1:0] reset_a_seen;
  logic [1:0] reset_b_seen;
  logic       clear;

  // Both reset levels are synchronized and combined in one register, so that
  // the two halves' reset synchronizers see one clean edge or none. Two resets
  // OR-ed ahead of them give a runt when one asserts as the other releases.
  // These flops have no reset of their own: any reset that cleared them would
  // either clear the FIFO alone or hold it uncleared at power-up.
  always_ff @(posedge clk) begin
    reset_a_seen <= {reset_a_seen[0], !rst_a_n};
    reset_b_seen <= {reset_b_seen[0], !rst_b_n};
    clear        <= reset_a_seen[1] && reset_b_seen[1];
  end

  // The ports drive both halves directly in scan
  assign clear_n = test_mode ? (rst_a_n | rst_b_n) : !clear;

endmodule
