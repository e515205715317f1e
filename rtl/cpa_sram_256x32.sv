// ----------------------------------------------------------------------------
// cpa_sram_256x32.sv
// 256x32 single-port SRAM wrapper with registered reads and a gated clock
// ----------------------------------------------------------------------------

module cpa_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        en0_previous;
  logic        clk0_enable;
  logic        clk0_gated;

  // Port clock gate
  // Port 0's clock passes the edges at which the port is selected, the
  // edge after each access and the first edge after a reset, as in the
  // 512x32 wrapper. Port 1 is never selected and keeps the ungated clock,
  // since its pin lies at the far corner of the macro, where a gate of its
  // own became the latest core sink. The gate is held open in scan shift.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en0_previous <= 1'b1;
    end else begin
      en0_previous <= en0;
    end
  end

  assign clk0_enable = en0 | en0_previous;

  cpa_clock_gate u_port0_gate (
    .clk_in      (clk),
    .enable      (clk0_enable),
    .test_enable (test_enable),
    .clk_out     (clk0_gated)
  );

  // Macro, port 1 tied off
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0_gated),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (dout1)
  );

  // Read data register
  // No reset. The pending flag settles on the first clock edge of any reset,
  // and rdata0 is only read after a read has loaded it.
  always_ff @(posedge clk) begin
    read0_pending <= en0 & !we0;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

endmodule
