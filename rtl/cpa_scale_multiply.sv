// ----------------------------------------------------------------------------
// cpa_scale_multiply.sv
// Two-stage Booth multiply by the axis scale
// ----------------------------------------------------------------------------

module cpa_scale_multiply (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] value,
  input  logic signed [15:0] scale,
  output logic [31:0]        scaled
);

  localparam int DIGITS = 8;
  localparam int WIDTH  = 40;

  // --------------------------------------------------------------------------
  // Radix-4 Booth partial products
  // --------------------------------------------------------------------------

  // Only bits 39:0 of the product are kept, so every row is taken modulo
  // 2^40. A negative digit inverts its row, and the +1 goes into a last row.
  logic [16:0]                 recode;
  logic [WIDTH-1:0]            value_wide;
  logic [DIGITS:0][WIDTH-1:0]  product_row;
  logic [WIDTH-1:0]            correction;

  assign recode     = {scale, 1'b0};
  assign value_wide = WIDTH'(value);

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic             low;
    logic             middle;
    logic             high;
    logic             times_one;
    logic             times_two;
    logic [WIDTH-1:0] selected;

    assign low       = recode[2*k];
    assign middle    = recode[2*k + 1];
    assign high      = recode[2*k + 2];
    assign times_one = middle ^ low;
    assign times_two = (high & !middle & !low) | (!high & middle & low);

    assign selected = times_one ? value_wide : (times_two ? value_wide << 1 : '0);

    assign product_row[k]      = (selected ^ {WIDTH{high}}) << (2 * k);
    assign correction[2*k]     = high;
    assign correction[2*k + 1] = 1'b0;
  end

  assign correction[WIDTH-1:2*DIGITS] = '0;
  assign product_row[DIGITS]          = correction;

  // --------------------------------------------------------------------------
  // Carry-save stage
  // --------------------------------------------------------------------------

  logic [1:0][WIDTH-1:0] product_pair;
  logic [1:0][WIDTH-1:0] product_pair_q;

  cpa_carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (DIGITS + 1),
    .OUTPUTS (2)
  ) u_product_rows (
    .operand (product_row),
    .partial (product_pair)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_pair_q <= '0;
    end else begin
      product_pair_q <= product_pair;
    end
  end

  // --------------------------------------------------------------------------
  // Final add, bits 39:8
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] product;

  assign product = product_pair_q[0] + product_pair_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= product[39:8];
    end
  end

endmodule
