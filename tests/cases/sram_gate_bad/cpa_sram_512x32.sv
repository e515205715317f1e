// Deliberately broken copy of rtl/cpa_sram_512x32.sv for the bad-input test of make sram-gate-bad
// ----------------------------------------------------------------------------
// cpa_sram_512x32.sv
// 512x32 dual-port SRAM wrapper with registered reads and gated port clocks
// ----------------------------------------------------------------------------

module cpa_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        read1_pending;
  logic        clk0_gated;
  logic        clk1_gated;

  // Port clock gates
  // Each port's clock passes only the edges at which the port is selected.
  // The gates are held open in scan shift.
  cpa_clock_gate u_port0_gate (
    .clk_in      (clk),
    .enable      (en0),
    .test_enable (test_enable),
    .clk_out     (clk0_gated)
  );

  cpa_clock_gate u_port1_gate (
    .clk_in      (clk),
    .enable      (en1),
    .test_enable (test_enable),
    .clk_out     (clk1_gated)
  );

  // Macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0_gated),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk1_gated),
    .csb1   (!en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read data registers
  // No reset. The pending flags settle on the first clock edge of any
  // reset, and rdata is only read after a read has loaded it.
  always_ff @(posedge clk) begin
    read0_pending <= en0 & !we0;
    read1_pending <= en1;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (read1_pending) begin
      rdata1 <= dout1;
    end
  end

endmodule
