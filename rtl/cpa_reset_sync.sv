// ----------------------------------------------------------------------------
// cpa_reset_sync.sv
// Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module cpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The port drives the domain directly in scan. The bypass is a kit mux, so
  // that synthesis keeps it as the one root of the domain's reset tree.
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
