// ----------------------------------------------------------------------------
// cpa_line_fit.sv
// Projection of the resampled record onto the basis rows
// ----------------------------------------------------------------------------

module cpa_line_fit
  import cpa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               grid_valid,
  input  logic [7:0]                         grid_index,
  input  logic [23:0]                        grid_value,
  input  logic                               grid_last,
  input  logic                               grid_bank,
  input  logic                               clamp_low,
  input  logic                               clamp_high,

  output logic                               basis_rd_en,
  output logic [7:0]                         basis_rd_addr,
  input  logic [BASIS_MACROS-1:0][31:0]      basis_rdata,

  output logic                               fit_valid,
  output logic                               fit_bank,
  output logic [FIT_TERMS-1:0][31:0]         fit_result,
  output logic                               fit_clamp_low,
  output logic                               fit_clamp_high,
  output logic                               busy
);

  // Point fields: {clamp_high, clamp_low, bank, last, first}
  localparam int TAG_WIDTH = 5;

  // ----------------------------------------------------------------------------
  // Input stage and basis read (ungated)
  // ----------------------------------------------------------------------------

  logic                 input_valid;
  logic [23:0]          input_value;
  logic [TAG_WIDTH-1:0] input_tag;
  logic                 running;
  logic                 idle;
  logic                 gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      input_value   <= '0;
      input_tag     <= '0;
      basis_rd_en   <= 1'b0;
      basis_rd_addr <= '0;
      running       <= 1'b0;
    end else begin
      input_valid   <= grid_valid;
      basis_rd_en   <= grid_valid;
      if (grid_valid) begin
        input_value   <= grid_value;
        input_tag     <= {clamp_high, clamp_low, grid_bank, grid_last, grid_index == 8'd0};
        basis_rd_addr <= grid_index;
      end
      running <= input_valid | (running & ~idle);
    end
  end

  assign busy = input_valid | running;

  cpa_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (input_valid | running),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // ----------------------------------------------------------------------------
  // Alignment with the basis read data
  // ----------------------------------------------------------------------------

  logic                 delay_valid;
  logic [23:0]          delay_value;
  logic [TAG_WIDTH-1:0] delay_tag;
  logic                 sample_valid;
  logic [23:0]          sample_value;
  logic [TAG_WIDTH-1:0] sample_tag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid  <= 1'b0;
      delay_value  <= '0;
      delay_tag    <= '0;
      sample_valid <= 1'b0;
      sample_value <= '0;
      sample_tag   <= '0;
    end else begin
      delay_valid  <= input_valid;
      delay_value  <= input_value;
      delay_tag    <= input_tag;
      sample_valid <= delay_valid;
      sample_value <= delay_value;
      sample_tag   <= delay_tag;
    end
  end

  // ----------------------------------------------------------------------------
  // Partial products
  // ----------------------------------------------------------------------------

  // Each 24 x 16 product is split on the coefficient byte boundary
  logic                      product_valid;
  logic [TAG_WIDTH-1:0]      product_tag;
  logic [31:0]               product_low  [FIT_TERMS];
  logic signed [32:0]        product_high [FIT_TERMS];
  logic [15:0]               coefficient  [FIT_TERMS];

  always_comb begin
    for (int t = 0; t < FIT_TERMS; t++) begin
      logic [31:0] word;

      word = basis_rdata[t / 2];
      coefficient[t] = (t % 2 == 1) ? word[31:16] : word[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tag   <= '0;
      for (int t = 0; t < FIT_TERMS; t++) begin
        product_low[t]  <= '0;
        product_high[t] <= '0;
      end
    end else begin
      product_valid <= sample_valid;
      if (sample_valid) begin
        product_tag <= sample_tag;
        for (int t = 0; t < FIT_TERMS; t++) begin
          product_low[t]  <= sample_value * coefficient[t][7:0];
          product_high[t] <= $signed({1'b0, sample_value}) * $signed(coefficient[t][15:8]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Accumulators and results
  // ----------------------------------------------------------------------------

  logic signed [47:0] accumulator      [FIT_TERMS];
  logic signed [47:0] accumulator_next [FIT_TERMS];

  always_comb begin
    for (int t = 0; t < FIT_TERMS; t++) begin
      accumulator_next[t] = (product_tag[0] ? 48'sd0 : accumulator[t])
                          + (48'(product_high[t]) <<< 8)
                          + $signed({16'h0000, product_low[t]});
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid      <= 1'b0;
      fit_bank       <= 1'b0;
      fit_clamp_low  <= 1'b0;
      fit_clamp_high <= 1'b0;
      for (int t = 0; t < FIT_TERMS; t++) begin
        accumulator[t] <= '0;
        fit_result[t]  <= '0;
      end
    end else begin
      fit_valid <= product_valid & product_tag[1];
      if (product_valid) begin
        for (int t = 0; t < FIT_TERMS; t++) begin
          accumulator[t] <= accumulator_next[t];
        end
      end
      if (product_valid & product_tag[1]) begin
        fit_bank       <= product_tag[2];
        fit_clamp_low  <= product_tag[3];
        fit_clamp_high <= product_tag[4];
        for (int t = 0; t < FIT_TERMS; t++) begin
          fit_result[t] <= accumulator_next[t][47:16];
        end
      end
    end
  end

  assign idle = ~delay_valid
              & ~sample_valid
              & ~product_valid
              & ~fit_valid;

endmodule
