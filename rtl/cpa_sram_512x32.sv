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
  logic        en0_previous;
  logic        en1_previous;
  logic        clk0_enable;
  logic        clk1_enable;
  logic        clk0_gated;
  logic        clk1_gated;

  // Port clock gates
  // Each port's clock passes the edges at which the port is selected and
  // the edge after each access. The macro registers csb on its clock and
  // keeps the word line and write driver of a selected port on while the
  // clock is low, so the edge after an access must register the deselect.
  // The enable flags are set by reset, which lets the first edge after a
  // reset deselect a port whose registered select came up at random. The
  // gates are held open in scan shift.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en0_previous <= 1'b1;
      en1_previous <= 1'b1;
    end else begin
      en0_previous <= en0;
      en1_previous <= en1;
    end
  end

  assign clk0_enable = en0 | en0_previous;
  assign clk1_enable = en1 | en1_previous;

  cpa_clock_gate u_port0_gate (
    .clk_in      (clk),
    .enable      (clk0_enable),
    .test_enable (test_enable),
    .clk_out     (clk0_gated)
  );

  cpa_clock_gate u_port1_gate (
    .clk_in      (clk),
    .enable      (clk1_enable),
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
