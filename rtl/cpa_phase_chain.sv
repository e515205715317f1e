// ----------------------------------------------------------------------------
// cpa_phase_chain.sv
// Etalon record to optical-frequency axis
// ----------------------------------------------------------------------------

module cpa_phase_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  cfg_avg_exp,
  input  logic [15:0] cfg_axis_scale,

  input  logic        et_valid,
  input  logic [8:0]  et_index,
  input  logic [23:0] et_sum,
  input  logic        et_bank,
  input  logic        et_start,
  input  logic        et_abort,

  output logic [1:0]  axis_we,
  output logic [8:0]  axis_addr,
  output logic [31:0] axis_wdata,
  output logic        axis_done,
  output logic        axis_bank,
  output logic        busy
);

  // Pipeline positions, counted from the shift that completes a window
  localparam int FIR_STAGES    = 3;
  localparam int CORDIC_STAGES = 16;
  localparam int PHASE_STAGE   = FIR_STAGES + CORDIC_STAGES;
  localparam int DELTA_STAGE   = PHASE_STAGE + 1;
  localparam int UNWRAP_STAGE  = DELTA_STAGE + 1;
  localparam int PRODUCT_STAGE = UNWRAP_STAGE + 1;

  localparam logic [8:0] FIRST_WINDOW = 9'd30;
  localparam logic [8:0] LAST_SAMPLE  = 9'd511;
  localparam logic [8:0] FIRST_ENTRY  = 9'd15;
  localparam logic [8:0] LAST_ENTRY   = 9'd496;

  // --------------------------------------------------------------------------
  // Record control (ungated clock)
  // --------------------------------------------------------------------------

  logic                   sample_accept;
  logic                   window_start;
  logic                   window_accept;
  logic                   flush;
  logic                   window_open;
  logic                   window_bank;
  logic [PRODUCT_STAGE:0] stage_valid;
  logic [PRODUCT_STAGE:0] stage_first;

  assign sample_accept = et_valid && !et_abort;
  assign window_start  = sample_accept && (et_index == FIRST_WINDOW);
  assign window_accept = window_start || (sample_accept && window_open);

  // Entries of two records never share the pipeline, because a record needs
  // 31 samples before its first window and the pipeline is shorter than that.
  // An abort therefore clears every stage while its own window is open.
  assign flush = window_open && (et_abort || (sample_accept && et_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_bank <= 1'b0;
    end else begin
      if (flush || (window_accept && et_index == LAST_SAMPLE)) begin
        window_open <= 1'b0;
      end else if (window_start) begin
        window_open <= 1'b1;
      end
      if (window_start) begin
        window_bank <= et_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[PRODUCT_STAGE-1:0], window_accept} & {(PRODUCT_STAGE + 1){!flush}};
      stage_first <= {stage_first[PRODUCT_STAGE-1:0], window_start};
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The delay line has its own gate, opened only by an accepted sample, so it
  // holds through input gaps without a hold multiplexer.
  logic pipeline_enable;
  logic gated_clk;
  logic shift_clk;

  assign pipeline_enable = |stage_valid;

  cpa_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  cpa_clock_gate u_shift_gate (
    .clk_in      (clk),
    .enable      (sample_accept),
    .test_enable (scan_en),
    .clk_out     (shift_clk)
  );

  // --------------------------------------------------------------------------
  // Sample conditioning
  // --------------------------------------------------------------------------

  // Valid sums stay below 4096 * 2^E, so subtracting 2048 from the shifted
  // sum only inverts bit 11.
  logic [3:0]         average_exp;
  logic [23:0]        average;
  logic signed [11:0] sample;

  assign average_exp = (cfg_avg_exp > 4'd12) ? 4'd12 : cfg_avg_exp;
  assign average     = et_sum >> average_exp;
  assign sample      = {!average[11], average[10:0]};

  // --------------------------------------------------------------------------
  // Filter pair and phase
  // --------------------------------------------------------------------------

  logic signed [17:0] in_phase;
  logic signed [17:0] quadrature;
  logic [15:0]        phase;

  cpa_fir_pair u_fir_pair (
    .shift_clk  (shift_clk),
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .sample     (sample),
    .in_phase   (in_phase),
    .quadrature (quadrature)
  );

  cpa_cordic u_cordic (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .in_phase   (in_phase),
    .quadrature (quadrature),
    .phase      (phase)
  );

  // --------------------------------------------------------------------------
  // Unwrap
  // --------------------------------------------------------------------------

  // The phase step is formed a stage ahead, so the running sum is a single
  // adder in its one-cycle loop.
  logic [15:0]        phase_previous;
  logic signed [15:0] phase_step;
  logic signed [31:0] unwrapped;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_previous <= '0;
      phase_step     <= '0;
    end else begin
      phase_step <= phase - phase_previous;
      if (stage_valid[PHASE_STAGE]) begin
        phase_previous <= phase;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
    end else if (stage_valid[DELTA_STAGE]) begin
      if (stage_first[DELTA_STAGE]) begin
        unwrapped <= '0;
      end else begin
        unwrapped <= unwrapped + 32'(phase_step);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------

  cpa_scale_multiply u_scale_multiply (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .value  (unwrapped),
    .scale  (cfg_axis_scale),
    .scaled (axis_wdata)
  );

  // --------------------------------------------------------------------------
  // Axis-map write
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_addr <= FIRST_ENTRY;
    end else if (stage_valid[PRODUCT_STAGE]) begin
      if (stage_first[PRODUCT_STAGE]) begin
        axis_addr <= FIRST_ENTRY;
      end else begin
        axis_addr <= axis_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_we   <= 2'b00;
      axis_done <= 1'b0;
      axis_bank <= 1'b0;
    end else begin
      if (stage_valid[PRODUCT_STAGE] && !flush) begin
        axis_we <= window_bank ? 2'b10 : 2'b01;
      end else begin
        axis_we <= 2'b00;
      end
      axis_done <= (axis_we != 2'b00) && (axis_addr == LAST_ENTRY);
      if ((axis_we != 2'b00) && (axis_addr == LAST_ENTRY)) begin
        axis_bank <= axis_we[1];
      end
    end
  end

  assign busy = window_open || pipeline_enable || (axis_we != 2'b00) || axis_done;

endmodule
