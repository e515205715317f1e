// ----------------------------------------------------------------------------
// cpa_adc_capture.sv
// ADC input registers, record framing, sleep and pause
// ----------------------------------------------------------------------------

module cpa_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_rst_n,
  input  logic [23:0] adc_data,
  input  logic        adc_trigger,
  input  logic        adc_sleep,
  input  logic        pause_req,
  output logic        paused,
  output logic        fifo_wr_en,
  output logic [26:0] fifo_wr_data,
  input  logic        fifo_full
);

  logic [23:0] sample;
  logic        trigger;
  logic        sleep;
  logic        pause_synced;
  logic        record_open;
  logic [8:0]  index;
  logic        abort_pending;
  logic [1:0]  release_count;
  logic        reset_released;

  logic        start;
  logic        write_sample;
  logic        write_abort;
  logic        cut;
  logic        boundary;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      sample  <= '0;
      trigger <= 1'b0;
      sleep   <= 1'b0;
    end else begin
      sample  <= adc_data;
      trigger <= adc_trigger;
      sleep   <= adc_sleep;
    end
  end

  cpa_sync #(.RESET_VALUE(1'b0)) u_pause_sync (
    .clk   (clk),
    .rst_n (word_rst_n),
    .d     (pause_req),
    .q     (pause_synced)
  );

  // ==========================================================================
  // ADC reset
  // ==========================================================================

  // Capture is cleared with the FIFO's write half. The ADC reset reaches it
  // only through the write enable, which rst_n gates, and through this
  // one-bit register, which holds framing and pause cleared. The words that
  // the FIFO samples then come from flops that the reset leaves alone, so a
  // reset at the FIFO's edge can change only whether a whole word is written.
  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      reset_released <= 1'b0;
    end else begin
      reset_released <= rst_n;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  // A sample that meets a full FIFO cuts the record, and its abort word waits
  // for room. Sleep closes an open record in the same way.
  assign start        = trigger && !record_open && !paused && !abort_pending && !sleep && !pause_synced;
  assign cut          = (record_open || start) && (fifo_full || sleep);
  assign write_sample = (record_open || start) && !fifo_full && !sleep;
  assign write_abort  = !fifo_full && (abort_pending || (record_open && sleep));
  assign boundary     = !record_open && !abort_pending;

  assign fifo_wr_en   = (write_sample || write_abort) && rst_n;
  assign fifo_wr_data = write_abort ? {1'b1, 26'd0} : {1'b0, index == 9'd511, start, sample};

  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      record_open   <= 1'b0;
      index         <= '0;
      abort_pending <= 1'b0;
    end else if (!reset_released) begin
      record_open   <= 1'b0;
      index         <= '0;
      abort_pending <= 1'b0;
    end else begin
      if (write_sample) begin
        record_open <= index != 9'd511;
        index       <= index + 9'd1;
      end else if (cut) begin
        record_open <= 1'b0;
        index       <= '0;
      end

      if (cut && !write_abort) begin
        abort_pending <= 1'b1;
      end else if (write_abort) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pause
  // ==========================================================================

  // After a clock stop the synchronizer can hold two stale reads, so paused
  // falls only on the third consecutive low read with sleep low.
  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      paused        <= 1'b1;
      release_count <= '0;
    end else if (!reset_released) begin
      paused        <= 1'b1;
      release_count <= '0;
    end else begin
      if (pause_synced || sleep) begin
        release_count <= '0;
      end else if (release_count != 2'd3) begin
        release_count <= release_count + 2'd1;
      end

      if (sleep || (pause_synced && boundary)) begin
        paused <= 1'b1;
      end else if (!pause_synced && release_count == 2'd2) begin
        paused <= 1'b0;
      end
    end
  end

endmodule
