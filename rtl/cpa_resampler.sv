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

  // Intervals examined per cycle and entries held ahead of the walk
  localparam int SPAN  = 3;
  localparam int DEPTH = 12;

  // Axis steps are at most 2^22 (a phase step of -32768 turns at an
  // AXIS_SCALE of -32768, shifted by 8), so 23-bit divisors are exact.
  localparam int DIVISOR_WIDTH = 23;

  localparam int QUOTIENT_BITS = 16;
  localparam int INDEX_STAGES  = 13;

  // ----------------------------------------------------------------------------
  // Start queue and clock enable (ungated)
  // ----------------------------------------------------------------------------

  logic queued;
  logic queued_bank;
  logic running;
  logic start;
  logic idle;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= 1'b0;
      queued_bank <= 1'b0;
      running     <= 1'b0;
    end else begin
      if (axis_done) begin
        queued      <= 1'b1;
        queued_bank <= axis_bank;
      end else if (start) begin
        queued      <= 1'b0;
      end
      running <= start | (running & ~idle);
    end
  end

  assign busy = queued | running;

  cpa_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (queued | running),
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

  // Ring of axis entries, entry_index at the head. Reads land as pairs in
  // even and odd slots, so the tail is always even.
  logic [31:0] ring [DEPTH];
  logic [3:0]  ring_head;
  logic [3:0]  ring_tail;
  logic [3:0]  window_count;
  logic [31:0] window [SPAN+1];

  always_comb begin
    for (int p = 0; p <= SPAN; p++) begin
      logic [4:0] slot;

      slot = {1'b0, ring_head} + 5'(p);
      if (slot >= 5'(DEPTH)) begin
        slot = slot - 5'(DEPTH);
      end
      window[p] = ring[slot[3:0]];
    end
  end

  // Axis fetch, two entries per read
  logic [8:0]  fetch_index;
  logic        read_issue;
  logic        read_1;
  logic        read_2;
  logic        read_pending;

  assign read_pending = (|ax_rd_en) | read_1 | read_2;
  // A record starts only once the previous one has left the fit and its
  // result is in the output FIFO, so that no finished fit waits for room.
  assign start        = queued & ~running & ~start_hold;

  // ----------------------------------------------------------------------------
  // Interval search
  // ----------------------------------------------------------------------------

  logic [32:0]       offset [SPAN+2];
  logic [SPAN:0]     above;
  logic [SPAN:0]     stop;
  logic              below;
  logic              found;
  logic              found_end;
  logic [2:0]        pick;
  logic [2:0]        examined;
  logic [2:0]        consume;
  logic              emit;
  logic              last_point;

  always_comb begin
    for (int p = 0; p <= SPAN; p++) begin
      offset[p] = {grid_point[31], grid_point} - {window[p][31], window[p]};
      above[p]  = ~offset[p][32];
    end
    offset[SPAN+1] = '0;

    // An interval holds the point when a[j] <= g < a[j+1]; entry 496 ends the walk
    for (int i = 0; i <= SPAN; i++) begin
      stop[i] = (4'(i) < window_count) & (entry_index == LAST_ENTRY - 9'(i));
      if (i < SPAN) begin
        stop[i] = stop[i] | ((4'(i + 1) < window_count) & above[i] & ~above[i+1]);
      end
    end

    found = 1'b0;
    pick  = '0;
    for (int i = SPAN; i >= 0; i--) begin
      if (stop[i]) begin
        found = 1'b1;
        pick  = 3'(i);
      end
    end
    found_end = entry_index + 9'(pick) == LAST_ENTRY;

    below = (entry_index == FIRST_ENTRY) & (window_count != 0) & ~above[0];

    if (window_count > 4'(SPAN)) begin
      examined = 3'(SPAN);
    end else if (window_count == 0) begin
      examined = '0;
    end else begin
      examined = 3'(window_count - 1);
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
  // Ring refill
  // ----------------------------------------------------------------------------

  logic [3:0] window_count_next;
  logic [4:0] head_sum;
  logic [3:0] ring_head_next;

  always_comb begin
    window_count_next = window_count - 4'(consume) + (read_2 ? 4'd2 : 4'd0);

    head_sum = {1'b0, ring_head} + 5'(consume);
    if (head_sum >= 5'(DEPTH)) begin
      ring_head_next = 4'(head_sum - 5'(DEPTH));
    end else begin
      ring_head_next = head_sum[3:0];
    end

    // Never let reads in flight overrun the ring
    read_issue = walk_active
               & (fetch_index <= LAST_PAIR)
               & ({1'b0, window_count_next} + {3'b000, |ax_rd_en, 1'b0} + {3'b000, read_1, 1'b0}
                  + 5'd2 <= 5'(DEPTH));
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
      window_count   <= '0;
      ring_head      <= '0;
      ring_tail      <= '0;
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
      for (int e = 0; e < DEPTH; e++) begin
        ring[e] <= '0;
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

      // ring
      window_count <= window_count_next;
      ring_head    <= ring_head_next;
      entry_index  <= entry_index + 9'(consume);
      if (read_2) begin
        ring[ring_tail]        <= ax_rdata0[record_bank];
        ring[ring_tail + 4'd1] <= ax_rdata1[record_bank];
        ring_tail              <= (ring_tail == 4'(DEPTH - 2)) ? 4'd0 : ring_tail + 4'd2;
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
        walk_active  <= 1'b1;
        record_bank  <= queued_bank;
        entry_index  <= FIRST_ENTRY;
        point_count  <= '0;
        grid_point   <= cfg_grid_start;
        record_low   <= 1'b0;
        record_high  <= 1'b0;
        window_count <= '0;
        ring_head    <= '0;
        ring_tail    <= '0;
        fetch_index  <= FIRST_ENTRY;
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

      // bank release once the last read has returned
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
