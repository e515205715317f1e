// ----------------------------------------------------------------------------
// cpa_resampler.sv
// Axis walk and gas-cell interpolation onto the grid
// ----------------------------------------------------------------------------

module cpa_resampler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [31:0]       cfg_grid_start,
  input  logic [15:0]       cfg_grid_step,

  input  logic              axis_done,
  input  logic              start_hold,
  input  logic              axis_bank,

  output logic [1:0]        ax_rd_en,
  output logic [8:0]        ax_addr0,
  output logic [8:0]        ax_addr1,
  input  logic [1:0][31:0]  ax_rdata0,
  input  logic [1:0][31:0]  ax_rdata1,

  output logic [1:0]        gas_rd_en,
  output logic [8:0]        gas_addr0,
  output logic [8:0]        gas_addr1,
  input  logic [1:0][31:0]  gas_rdata0,
  input  logic [1:0][31:0]  gas_rdata1,

  output logic              grid_valid,
  output logic [7:0]        grid_index,
  output logic [23:0]       grid_value,
  output logic              grid_last,
  output logic              grid_bank,
  output logic              clamp_low,
  output logic              clamp_high,

  output logic              walk_done,
  output logic              walk_bank,
  output logic              busy
);

  localparam logic [8:0] FIRST_ENTRY = 9'd15;
  localparam logic [8:0] LAST_ENTRY  = 9'd496;
  localparam logic [8:0] LAST_PAIR   = 9'd495;

  // Intervals examined per cycle and entries held ahead of the walk. DEPTH
  // must stay below 16 because the queue count is four bits wide.
  localparam int SPAN  = 3;
  localparam int DEPTH = 14;

  // Axis steps are at most 2^22 (a phase step of -32768 turns at an
  // AXIS_SCALE of -32768, shifted by 8), so 23-bit divisors are exact.
  localparam int DIVISOR_WIDTH = 23;

  localparam int QUOTIENT_BITS = 16;
  localparam int INDEX_STAGES  = 13;

  // ----------------------------------------------------------------------------
  // Start queue and clock enable (ungated)
  // ----------------------------------------------------------------------------

  // Completed axes wait in completion order, the older in slot 0. A pair is
  // released once its walk has read it, so with the fit held by a pending
  // result both pairs can complete and wait here.
  logic [1:0] queued;
  logic [1:0] queued_bank;
  logic [1:0] queued_kept;
  logic [1:0] queued_kept_bank;
  logic       running;
  logic       start;
  logic       idle;
  logic       gated_clk;

  assign queued_kept      = start ? {1'b0, queued[1]} : queued;
  assign queued_kept_bank = start ? {1'b0, queued_bank[1]} : queued_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= 2'b00;
      queued_bank <= 2'b00;
      running     <= 1'b0;
    end else begin
      queued      <= queued_kept;
      queued_bank <= queued_kept_bank;
      if (axis_done && queued_kept[0]) begin
        queued[1]      <= 1'b1;
        queued_bank[1] <= axis_bank;
      end else if (axis_done) begin
        queued[0]      <= 1'b1;
        queued_bank[0] <= axis_bank;
      end
      running <= start | (running & ~idle);
    end
  end

  assign busy = (|queued) | running;

  cpa_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // ----------------------------------------------------------------------------
  // Walk state
  // ----------------------------------------------------------------------------

  logic        walk_active;
  logic        record_bank;
  logic [8:0]  entry_index;
  logic [7:0]  point_count;
  logic [31:0] grid_point;
  logic        record_low;
  logic        record_high;

  // Axis entries in a shift queue, entry_index at slot 0. The interval
  // compares read the first slots straight from flops.
  logic [31:0] queue [DEPTH];
  logic [3:0]  queue_count;

  // Axis fetch, two entries per read
  logic [8:0]  fetch_index;
  logic        read_issue;
  logic        read_1;
  logic        read_2;
  logic        read_pending;
  logic [4:0]  queue_reserved;

  assign read_pending = (|ax_rd_en) | read_1 | read_2;
  // A record starts only once the previous one has left the fit and its
  // result is in the output FIFO, so that no finished fit waits for room.
  assign start        = queued[0] & ~running & ~start_hold;

  // The fetch decision ignores this cycle's consumption, so that it depends
  // on registers only. It counts every entry in the queue or in flight.
  assign queue_reserved = {1'b0, queue_count}
                        + {3'b000, |ax_rd_en, 1'b0}
                        + {3'b000, read_1, 1'b0}
                        + {3'b000, read_2, 1'b0};
  assign read_issue     = walk_active
                        & (fetch_index <= LAST_PAIR)
                        & (queue_reserved + 5'd2 <= 5'(DEPTH));

  // ----------------------------------------------------------------------------
  // Interval search
  // ----------------------------------------------------------------------------

  logic [32:0]       offset [SPAN+2];
  logic [SPAN:0]     above;
  logic [SPAN:0]     filled;
  logic [SPAN:0]     at_end;
  logic [SPAN:0]     stop;
  logic              below;
  logic              found;
  logic              found_end;
  logic [2:0]        pick;
  logic [2:0]        examined;
  logic [2:0]        consume;
  logic              emit;
  logic              last_point;

  // Signed compare built as a tree of nibble compares, so that its depth
  // does not follow the carry chain of the offset subtraction.
  function automatic logic at_or_above(logic [31:0] point, logic [31:0] entry);
    logic [31:0] left;
    logic [31:0] right;
    logic [7:0]  greater;
    logic [7:0]  equal;

    left  = {~point[31], point[30:0]};
    right = {~entry[31], entry[30:0]};
    for (int n = 0; n < 8; n++) begin
      greater[n] = left[4*n +: 4] > right[4*n +: 4];
      equal[n]   = left[4*n +: 4] == right[4*n +: 4];
    end

    for (int level = 1; level < 8; level *= 2) begin
      for (int n = 0; n + level < 8; n += 2 * level) begin
        greater[n] = greater[n+level] | (equal[n+level] & greater[n]);
        equal[n]   = equal[n+level] & equal[n];
      end
    end
    return greater[0] | equal[0];
  endfunction

  always_comb begin
    for (int p = 0; p <= SPAN; p++) begin
      offset[p] = {grid_point[31], grid_point} - {queue[p][31], queue[p]};
      above[p]  = at_or_above(grid_point, queue[p]);
      filled[p] = 4'(p) < queue_count;
      at_end[p] = entry_index == LAST_ENTRY - 9'(p);
    end
    offset[SPAN+1] = '0;

    // An interval holds the point when a[j] <= g < a[j+1]; entry 496 ends the walk
    for (int i = 0; i <= SPAN; i++) begin
      stop[i] = filled[i] & at_end[i];
      if (i < SPAN) begin
        stop[i] = stop[i] | (filled[i+1] & above[i] & ~above[i+1]);
      end
    end

    found     = 1'b0;
    found_end = 1'b0;
    pick      = '0;
    for (int i = SPAN; i >= 0; i--) begin
      if (stop[i]) begin
        found     = 1'b1;
        found_end = at_end[i];
        pick      = 3'(i);
      end
    end

    below = (entry_index == FIRST_ENTRY) & filled[0] & ~above[0];

    if (queue_count > 4'(SPAN)) begin
      examined = 3'(SPAN);
    end else if (queue_count == 0) begin
      examined = '0;
    end else begin
      examined = 3'(queue_count - 1);
    end

    emit       = walk_active & (below | found);
    last_point = point_count == 8'hff;

    if (!walk_active || below) begin
      consume = '0;
    end else if (found) begin
      consume = pick;
    end else begin
      consume = examined;
    end
  end

  // ----------------------------------------------------------------------------
  // Queue refill and shift
  // ----------------------------------------------------------------------------

  // Arriving entries land behind the last one held, then the whole queue
  // moves down by the entries consumed.
  logic [31:0] queue_loaded [DEPTH+SPAN];
  logic [31:0] queue_next   [DEPTH];
  logic [3:0]  queue_count_next;

  always_comb begin
    for (int q = 0; q < DEPTH + SPAN; q++) begin
      if (q >= DEPTH) begin
        queue_loaded[q] = '0;
      end else if (read_2 && 4'(q) == queue_count) begin
        queue_loaded[q] = ax_rdata0[record_bank];
      end else if (read_2 && 4'(q) == queue_count + 4'd1) begin
        queue_loaded[q] = ax_rdata1[record_bank];
      end else begin
        queue_loaded[q] = queue[q];
      end
    end

    for (int q = 0; q < DEPTH; q++) begin
      case (consume)
        3'd1:    queue_next[q] = queue_loaded[q+1];
        3'd2:    queue_next[q] = queue_loaded[q+2];
        3'd3:    queue_next[q] = queue_loaded[q+3];
        default: queue_next[q] = queue_loaded[q];
      endcase
    end

    queue_count_next = queue_count - 4'(consume) + (read_2 ? 4'd2 : 4'd0);
  end

  // ----------------------------------------------------------------------------
  // Walk registers
  // ----------------------------------------------------------------------------

  logic                     walk_valid;
  logic [DIVISOR_WIDTH-2:0] walk_offset;
  logic [DIVISOR_WIDTH-1:0] walk_overshoot;
  logic [8:0]               walk_index;
  logic                     walk_last;
  logic                     walk_tag_bank;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active    <= 1'b0;
      record_bank    <= 1'b0;
      entry_index    <= '0;
      point_count    <= '0;
      grid_point     <= '0;
      record_low     <= 1'b0;
      record_high    <= 1'b0;
      clamp_low      <= 1'b0;
      clamp_high     <= 1'b0;
      queue_count    <= '0;
      fetch_index    <= '0;
      ax_rd_en       <= '0;
      ax_addr0       <= '0;
      ax_addr1       <= '0;
      read_1         <= 1'b0;
      read_2         <= 1'b0;
      walk_valid     <= 1'b0;
      walk_offset    <= '0;
      walk_overshoot <= '0;
      walk_index     <= '0;
      walk_last      <= 1'b0;
      walk_tag_bank  <= 1'b0;
      for (int q = 0; q < DEPTH; q++) begin
        queue[q] <= '0;
      end
    end else begin

      // read pipeline
      ax_rd_en <= read_issue ? (record_bank ? 2'b10 : 2'b01) : 2'b00;
      read_1   <= |ax_rd_en;
      read_2   <= read_1;
      if (read_issue) begin
        ax_addr0    <= fetch_index;
        ax_addr1    <= fetch_index + 9'd1;
        fetch_index <= fetch_index + 9'd2;
      end

      // queue
      queue_count <= queue_count_next;
      entry_index <= entry_index + 9'(consume);
      for (int q = 0; q < DEPTH; q++) begin
        queue[q] <= queue_next[q];
      end

      // grid points
      walk_valid <= emit;
      if (emit) begin
        grid_point    <= grid_point + {16'h0000, cfg_grid_step};
        point_count   <= point_count + 8'd1;
        walk_index    <= entry_index + 9'(consume);
        walk_last     <= last_point;
        walk_tag_bank <= record_bank;
        if (below || found_end) begin
          walk_offset    <= '0;
          walk_overshoot <= '1;
        end else begin
          walk_offset    <= offset[pick][DIVISOR_WIDTH-2:0];
          walk_overshoot <= offset[pick+1][DIVISOR_WIDTH-1:0];
        end
        record_low  <= record_low | below;
        record_high <= record_high | (found_end & ~below);
        if (last_point) begin
          walk_active <= 1'b0;
          clamp_low   <= record_low | below;
          clamp_high  <= record_high | (found_end & ~below);
        end
      end

      // record start
      if (start) begin
        walk_active <= 1'b1;
        record_bank <= queued_bank[0];
        entry_index <= FIRST_ENTRY;
        point_count <= '0;
        grid_point  <= cfg_grid_start;
        record_low  <= 1'b0;
        record_high <= 1'b0;
        queue_count <= '0;
        fetch_index <= FIRST_ENTRY;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Fraction
  // ----------------------------------------------------------------------------

  logic                     tap_valid;
  logic [8:0]               tap_index;
  logic [1:0]               tap_tag;
  logic                     fraction_valid;
  logic [QUOTIENT_BITS-1:0] fraction;
  logic [1:0]               fraction_tag;
  logic                     divider_active;

  cpa_divider #(
    .DIVISOR_WIDTH (DIVISOR_WIDTH),
    .QUOTIENT_BITS (QUOTIENT_BITS),
    .INDEX_WIDTH   (9),
    .INDEX_STAGES  (INDEX_STAGES),
    .TAG_WIDTH     (2)
  ) u_divider (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (walk_valid),
    .in_offset    (walk_offset),
    .in_overshoot (walk_overshoot),
    .in_index     (walk_index),
    .in_tag       ({walk_last, walk_tag_bank}),
    .tap_valid    (tap_valid),
    .tap_index    (tap_index),
    .tap_tag      (tap_tag),
    .out_valid    (fraction_valid),
    .out_quotient (fraction),
    .out_tag      (fraction_tag),
    .active       (divider_active)
  );

  // ----------------------------------------------------------------------------
  // Gas-cell reads and interpolation
  // ----------------------------------------------------------------------------

  // Reads are timed to return as the fraction leaves the divider
  logic                     gas_bank_select;
  logic [23:0]              sample_low;
  logic [23:0]              sample_high;

  logic                     slope_valid;
  logic [23:0]              slope_base;
  logic signed [24:0]       slope;
  logic [QUOTIENT_BITS-1:0] slope_fraction;
  logic [1:0]               slope_tag;

  logic                     product_valid;
  logic [23:0]              product_base;
  logic signed [32:0]       product_low;
  logic signed [32:0]       product_high;
  logic [1:0]               product_tag;

  logic signed [40:0]       product_sum;
  logic [7:0]               output_count;

  assign gas_bank_select = fraction_tag[0];
  assign sample_low      = gas_bank_select ? gas_rdata0[1][23:0] : gas_rdata0[0][23:0];
  assign sample_high     = gas_bank_select ? gas_rdata1[1][23:0] : gas_rdata1[0][23:0];
  assign product_sum     = (41'(product_high) <<< 8) + 41'(product_low);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gas_rd_en      <= '0;
      gas_addr0      <= '0;
      gas_addr1      <= '0;
      walk_done      <= 1'b0;
      walk_bank      <= 1'b0;
      slope_valid    <= 1'b0;
      slope_base     <= '0;
      slope          <= '0;
      slope_fraction <= '0;
      slope_tag      <= '0;
      product_valid  <= 1'b0;
      product_base   <= '0;
      product_low    <= '0;
      product_high   <= '0;
      product_tag    <= '0;
      grid_valid     <= 1'b0;
      grid_index     <= '0;
      grid_value     <= '0;
      grid_last      <= 1'b0;
      grid_bank      <= 1'b0;
      output_count   <= '0;
    end else begin

      // gas reads, upper entry repeated for a point clamped at entry 496
      gas_rd_en <= tap_valid ? (tap_tag[0] ? 2'b10 : 2'b01) : 2'b00;
      if (tap_valid) begin
        gas_addr0 <= tap_index;
        gas_addr1 <= (tap_index == LAST_ENTRY) ? tap_index : tap_index + 9'd1;
      end

      // pair release once the last gas-cell read has returned
      walk_done <= fraction_valid & fraction_tag[1];
      if (fraction_valid & fraction_tag[1]) begin
        walk_bank <= gas_bank_select;
      end

      // slope
      slope_valid <= fraction_valid;
      if (fraction_valid) begin
        slope_base     <= sample_low;
        slope          <= $signed({1'b0, sample_high}) - $signed({1'b0, sample_low});
        slope_fraction <= fraction;
        slope_tag      <= fraction_tag;
      end

      // partial products
      product_valid <= slope_valid;
      if (slope_valid) begin
        product_base <= slope_base;
        product_low  <= slope * $signed({1'b0, slope_fraction[7:0]});
        product_high <= slope * $signed({1'b0, slope_fraction[15:8]});
        product_tag  <= slope_tag;
      end

      // grid point
      grid_valid <= product_valid;
      if (product_valid) begin
        grid_value   <= product_base + 24'(product_sum >>> 16);
        grid_index   <= output_count;
        grid_last    <= product_tag[1];
        grid_bank    <= product_tag[0];
        output_count <= product_tag[1] ? 8'd0 : output_count + 8'd1;
      end
    end
  end

  assign idle = ~walk_active
              & ~read_pending
              & ~walk_valid
              & ~divider_active
              & ~(|gas_rd_en)
              & ~walk_done
              & ~slope_valid
              & ~product_valid
              & ~grid_valid;

endmodule
