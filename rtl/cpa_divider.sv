// ----------------------------------------------------------------------------
// cpa_divider.sv
// Pipelined restoring divider for interpolation fractions
// ----------------------------------------------------------------------------

module cpa_divider #(
  parameter int DIVISOR_WIDTH = 23,
  parameter int QUOTIENT_BITS = 16,
  parameter int INDEX_WIDTH   = 9,
  parameter int INDEX_STAGES  = 13,
  parameter int TAG_WIDTH     = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic [DIVISOR_WIDTH-2:0]   in_offset,
  input  logic [DIVISOR_WIDTH-1:0]   in_overshoot,
  input  logic [INDEX_WIDTH-1:0]     in_index,
  input  logic [TAG_WIDTH-1:0]       in_tag,

  output logic                       tap_valid,
  output logic [INDEX_WIDTH-1:0]     tap_index,
  output logic [TAG_WIDTH-1:0]       tap_tag,

  output logic                       out_valid,
  output logic [QUOTIENT_BITS-1:0]   out_quotient,
  output logic [TAG_WIDTH-1:0]       out_tag,
  output logic                       active
);

  localparam int REMAINDER_WIDTH = DIVISOR_WIDTH - 1;

  // ----------------------------------------------------------------------------
  // First step
  // ----------------------------------------------------------------------------

  // The walk hands over r = g - a[j] and r - d = g - a[j+1], so d is their
  // difference and the first trial 2r - d is their sum.
  logic [DIVISOR_WIDTH-1:0] first_divisor;
  logic [DIVISOR_WIDTH:0]   first_trial;

  assign first_divisor = {1'b0, in_offset} - in_overshoot;
  assign first_trial   = {2'b00, in_offset} + {in_overshoot[DIVISOR_WIDTH-1], in_overshoot};

  // ----------------------------------------------------------------------------
  // Stage registers
  // ----------------------------------------------------------------------------

  logic                       stage_valid     [1:QUOTIENT_BITS];
  logic [REMAINDER_WIDTH-1:0] stage_remainder [1:QUOTIENT_BITS-1];
  logic [DIVISOR_WIDTH-1:0]   stage_divisor   [1:QUOTIENT_BITS-1];
  logic [QUOTIENT_BITS-1:0]   stage_quotient  [1:QUOTIENT_BITS];
  logic [INDEX_WIDTH-1:0]     stage_index     [1:INDEX_STAGES];
  logic [TAG_WIDTH-1:0]       stage_tag       [1:QUOTIENT_BITS];

  for (genvar s = 1; s <= QUOTIENT_BITS; s++) begin : g_stage
    logic [DIVISOR_WIDTH:0]     trial;
    logic [REMAINDER_WIDTH-1:0] doubled;
    logic [DIVISOR_WIDTH-1:0]   divisor;
    logic                       previous_valid;
    logic [QUOTIENT_BITS-1:0]   previous_quotient;
    logic [TAG_WIDTH-1:0]       previous_tag;
    logic                       bit_set;

    if (s == 1) begin : g_first
      assign trial             = first_trial;
      assign doubled           = {in_offset[REMAINDER_WIDTH-2:0], 1'b0};
      assign divisor           = first_divisor;
      assign previous_valid    = in_valid;
      assign previous_quotient = '0;
      assign previous_tag      = in_tag;
    end else begin : g_next
      assign trial             = {1'b0, stage_remainder[s-1], 1'b0} - {1'b0, stage_divisor[s-1]};
      assign doubled           = {stage_remainder[s-1][REMAINDER_WIDTH-2:0], 1'b0};
      assign divisor           = stage_divisor[s-1];
      assign previous_valid    = stage_valid[s-1];
      assign previous_quotient = stage_quotient[s-1];
      assign previous_tag      = stage_tag[s-1];
    end

    assign bit_set = ~trial[DIVISOR_WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s]    <= 1'b0;
        stage_quotient[s] <= '0;
        stage_tag[s]      <= '0;
      end else begin
        stage_valid[s]    <= previous_valid;
        stage_quotient[s] <= {previous_quotient[QUOTIENT_BITS-2:0], bit_set};
        stage_tag[s]      <= previous_tag;
      end
    end

    // The last step keeps only its quotient bit
    if (s < QUOTIENT_BITS) begin : g_remainder
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_remainder[s] <= '0;
          stage_divisor[s]   <= '0;
        end else begin
          stage_remainder[s] <= bit_set ? trial[REMAINDER_WIDTH-1:0] : doubled;
          stage_divisor[s]   <= divisor;
        end
      end
    end

    if (s <= INDEX_STAGES) begin : g_index
      logic [INDEX_WIDTH-1:0] previous_index;

      if (s == 1) begin : g_first_index
        assign previous_index = in_index;
      end else begin : g_next_index
        assign previous_index = stage_index[s-1];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_index[s] <= '0;
        end else begin
          stage_index[s] <= previous_index;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign tap_valid    = stage_valid[INDEX_STAGES];
  assign tap_index    = stage_index[INDEX_STAGES];
  assign tap_tag      = stage_tag[INDEX_STAGES];

  assign out_valid    = stage_valid[QUOTIENT_BITS];
  assign out_quotient = stage_quotient[QUOTIENT_BITS];
  assign out_tag      = stage_tag[QUOTIENT_BITS];

  always_comb begin
    active = 1'b0;
    for (int s = 1; s <= QUOTIENT_BITS; s++) begin
      active = active | stage_valid[s];
    end
  end

endmodule
