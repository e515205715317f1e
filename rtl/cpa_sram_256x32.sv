// ----------------------------------------------------------------------------
// cpa_sram_256x32.sv
// 256x32 single-port SRAM wrapper with registered reads
// ----------------------------------------------------------------------------

module cpa_sram_256x32 (
  input  logic        clk,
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

  // Macro, port 1 tied off
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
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
  // No reset because the wrapper has no reset pin. The pending flag settles
  // on the first clock edge of any reset.
  always_ff @(posedge clk) begin
    read0_pending <= en0 & !we0;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

endmodule
