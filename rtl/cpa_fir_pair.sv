// ----------------------------------------------------------------------------
// cpa_fir_pair.sv
// Band-pass and Hilbert filter pair, 31 taps
// ----------------------------------------------------------------------------

module cpa_fir_pair (
  input  logic               shift_clk,
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample,
  output logic signed [17:0] in_phase,
  output logic signed [17:0] quadrature
);

  localparam int HALF      = 15;
  localparam int TAPS      = 2 * HALF + 1;
  localparam int POSITIONS = 11;
  localparam int WIDTH     = 25;
  localparam int ROWS_CUT  = 6;

  // Coefficients at n = 0..15, with HI(-n) = HI(n) and HQ(-n) = -HQ(n)
  function automatic int coefficient(bit quadrature_filter, int tap);
    int value;
    case ({quadrature_filter, tap[3:0]})
      {1'b0, 4'd0}:  value = 1023;
      {1'b0, 4'd1}:  value = 690;
      {1'b0, 4'd2}:  value = 0;
      {1'b0, 4'd3}:  value = -464;
      {1'b0, 4'd4}:  value = -442;
      {1'b0, 4'd5}:  value = -170;
      {1'b0, 4'd6}:  value = 0;
      {1'b0, 4'd7}:  value = -21;
      {1'b0, 4'd8}:  value = -82;
      {1'b0, 4'd9}:  value = -65;
      {1'b0, 4'd10}: value = 0;
      {1'b0, 4'd11}: value = 32;
      {1'b0, 4'd12}: value = 20;
      {1'b0, 4'd13}: value = 3;
      {1'b0, 4'd14}: value = 0;
      {1'b0, 4'd15}: value = 6;
      {1'b1, 4'd0}:  value = 0;
      {1'b1, 4'd1}:  value = 690;
      {1'b1, 4'd2}:  value = 845;
      {1'b1, 4'd3}:  value = 464;
      {1'b1, 4'd4}:  value = 0;
      {1'b1, 4'd5}:  value = -170;
      {1'b1, 4'd6}:  value = -78;
      {1'b1, 4'd7}:  value = 21;
      {1'b1, 4'd8}:  value = 0;
      {1'b1, 4'd9}:  value = -65;
      {1'b1, 4'd10}: value = -73;
      {1'b1, 4'd11}: value = -32;
      {1'b1, 4'd12}: value = 0;
      {1'b1, 4'd13}: value = 3;
      {1'b1, 4'd14}: value = -5;
      {1'b1, 4'd15}: value = -6;
      default:       value = 0;
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Canonic signed digit recoding
  // --------------------------------------------------------------------------

  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest  = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = ((rest & 1) != 0) ? 2 - (rest & 3) : 0;
      rest  = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  // Operand slot of a digit, counting the nonzero digits ahead of it
  function automatic int term_slot(bit quadrature_filter, int tap, int position);
    int slot;
    slot = 0;
    for (int t = 0; t <= HALF; t++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if ((t < tap) || (t == tap && p < position)) begin
          if (csd_digit(coefficient(quadrature_filter, t), p) != 0) begin
            slot++;
          end
        end
      end
    end
    return slot;
  endfunction

  // Sum of the +1 that completes every inverted (negative) term
  function automatic int negative_correction(bit quadrature_filter);
    int total;
    total = 0;
    for (int t = 0; t <= HALF; t++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (csd_digit(coefficient(quadrature_filter, t), p) < 0) begin
          total += 1 << p;
        end
      end
    end
    return total;
  endfunction

  localparam int IN_PHASE_TERMS        = term_slot(1'b0, HALF + 1, 0);
  localparam int QUADRATURE_TERMS      = term_slot(1'b1, HALF + 1, 0);
  localparam int IN_PHASE_CORRECTION   = negative_correction(1'b0);
  localparam int QUADRATURE_CORRECTION = negative_correction(1'b1);

  // --------------------------------------------------------------------------
  // Delay line, shifted once per accepted sample
  // --------------------------------------------------------------------------

  logic signed [11:0] tap [TAPS];

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        tap[k] <= '0;
      end
    end else begin
      tap[0] <= sample;
      for (int k = 1; k < TAPS; k++) begin
        tap[k] <= tap[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pre-add of symmetric taps
  // --------------------------------------------------------------------------

  logic signed [12:0] pair_sum        [HALF+1];
  logic signed [12:0] pair_difference [HALF+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n <= HALF; n++) begin
        pair_sum[n]        <= '0;
        pair_difference[n] <= '0;
      end
    end else begin
      pair_sum[0]        <= 13'(tap[HALF]);
      pair_difference[0] <= '0;
      for (int n = 1; n <= HALF; n++) begin
        pair_sum[n]        <= tap[HALF-n] + tap[HALF+n];
        pair_difference[n] <= tap[HALF-n] - tap[HALF+n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift-add terms
  // --------------------------------------------------------------------------

  // A negative term is the inverted operand, and its +1 is gathered into the
  // last operand as one constant.
  logic [IN_PHASE_TERMS:0][WIDTH-1:0]   in_phase_term;
  logic [QUADRATURE_TERMS:0][WIDTH-1:0] quadrature_term;

  for (genvar t = 0; t <= HALF; t++) begin : g_tap
    logic [WIDTH-1:0] sum_wide;
    logic [WIDTH-1:0] difference_wide;

    assign sum_wide        = WIDTH'(pair_sum[t]);
    assign difference_wide = WIDTH'(pair_difference[t]);

    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
      localparam int IN_PHASE_DIGIT   = csd_digit(coefficient(1'b0, t), p);
      localparam int QUADRATURE_DIGIT = csd_digit(coefficient(1'b1, t), p);
      localparam int IN_PHASE_SLOT    = term_slot(1'b0, t, p);
      localparam int QUADRATURE_SLOT  = term_slot(1'b1, t, p);

      if (IN_PHASE_DIGIT > 0) begin : g_in_phase_add
        assign in_phase_term[IN_PHASE_SLOT] = sum_wide << p;
      end else if (IN_PHASE_DIGIT < 0) begin : g_in_phase_subtract
        assign in_phase_term[IN_PHASE_SLOT] = ~sum_wide << p;
      end

      if (QUADRATURE_DIGIT > 0) begin : g_quadrature_add
        assign quadrature_term[QUADRATURE_SLOT] = difference_wide << p;
      end else if (QUADRATURE_DIGIT < 0) begin : g_quadrature_subtract
        assign quadrature_term[QUADRATURE_SLOT] = ~difference_wide << p;
      end
    end
  end

  assign in_phase_term[IN_PHASE_TERMS]     = WIDTH'(IN_PHASE_CORRECTION);
  assign quadrature_term[QUADRATURE_TERMS] = WIDTH'(QUADRATURE_CORRECTION);

  // --------------------------------------------------------------------------
  // Adder tree, first half
  // --------------------------------------------------------------------------

  logic [ROWS_CUT-1:0][WIDTH-1:0] in_phase_rows;
  logic [ROWS_CUT-1:0][WIDTH-1:0] quadrature_rows;
  logic [ROWS_CUT-1:0][WIDTH-1:0] in_phase_rows_q;
  logic [ROWS_CUT-1:0][WIDTH-1:0] quadrature_rows_q;

  cpa_carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (IN_PHASE_TERMS + 1),
    .OUTPUTS (ROWS_CUT)
  ) u_in_phase_rows (
    .operand (in_phase_term),
    .partial (in_phase_rows)
  );

  cpa_carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (QUADRATURE_TERMS + 1),
    .OUTPUTS (ROWS_CUT)
  ) u_quadrature_rows (
    .operand (quadrature_term),
    .partial (quadrature_rows)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_rows_q   <= '0;
      quadrature_rows_q <= '0;
    end else begin
      in_phase_rows_q   <= in_phase_rows;
      quadrature_rows_q <= quadrature_rows;
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree, second half and >>> 7
  // --------------------------------------------------------------------------

  logic [1:0][WIDTH-1:0] in_phase_pair;
  logic [1:0][WIDTH-1:0] quadrature_pair;
  logic [WIDTH-1:0]      in_phase_total;
  logic [WIDTH-1:0]      quadrature_total;

  cpa_carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS_CUT),
    .OUTPUTS (2)
  ) u_in_phase_pair (
    .operand (in_phase_rows_q),
    .partial (in_phase_pair)
  );

  cpa_carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS_CUT),
    .OUTPUTS (2)
  ) u_quadrature_pair (
    .operand (quadrature_rows_q),
    .partial (quadrature_pair)
  );

  assign in_phase_total   = in_phase_pair[0] + in_phase_pair[1];
  assign quadrature_total = quadrature_pair[0] + quadrature_pair[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase   <= '0;
      quadrature <= '0;
    end else begin
      in_phase   <= in_phase_total[WIDTH-1:7];
      quadrature <= quadrature_total[WIDTH-1:7];
    end
  end

endmodule
