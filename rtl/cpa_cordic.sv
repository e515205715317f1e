// ----------------------------------------------------------------------------
// cpa_cordic.sv
// Pipelined vectoring CORDIC for the carrier phase
// ----------------------------------------------------------------------------

module cpa_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] in_phase,
  input  logic signed [17:0] quadrature,
  output logic [15:0]        phase
);

  // The sixteenth angle rounds to zero in 2^-16 turn, so that iteration
  // cannot change the phase and has no stage.
  localparam int ITERATIONS = 15;
  localparam int WIDTH      = 21;

  // Angles in 2^-16 turn
  function automatic logic [15:0] angle_step(int iteration);
    case (iteration)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x     [ITERATIONS+1];
  logic signed [WIDTH-1:0] y     [ITERATIONS+1];
  logic [15:0]             angle [ITERATIONS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= ITERATIONS; i++) begin
        x[i]     <= '0;
        y[i]     <= '0;
        angle[i] <= '0;
      end
    end else begin

      // Pre-rotation into the right half-plane
      if (in_phase < 0) begin
        x[0]     <= -WIDTH'(in_phase);
        y[0]     <= -WIDTH'(quadrature);
        angle[0] <= 16'h8000;
      end else begin
        x[0]     <= WIDTH'(in_phase);
        y[0]     <= WIDTH'(quadrature);
        angle[0] <= 16'h0000;
      end

      // Micro-rotations, one per stage
      for (int i = 0; i < ITERATIONS; i++) begin
        if (y[i] >= 0) begin
          x[i+1]     <= x[i] + (y[i] >>> i);
          y[i+1]     <= y[i] - (x[i] >>> i);
          angle[i+1] <= angle[i] + angle_step(i);
        end else begin
          x[i+1]     <= x[i] - (y[i] >>> i);
          y[i+1]     <= y[i] + (x[i] >>> i);
          angle[i+1] <= angle[i] - angle_step(i);
        end
      end
    end
  end

  assign phase = angle[ITERATIONS];

endmodule
