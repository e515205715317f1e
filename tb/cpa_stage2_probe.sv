// ----------------------------------------------------------------------------
// cpa_stage2_probe.sv
// Stage 2 and pair hold cycles for the stage 2 report
// ----------------------------------------------------------------------------

// This file is bound into the design, which the sign-off bench may not do, so
// it is built only with the bench copy of make stage2-timing. Cycles are
// counted from the start of stage 2 unless named otherwise, and each figure
// is the largest over the run.

`timescale 1ns/1ps

module cpa_stage2_probe;

  longint cycle         = 0;
  longint stage2_start  = 0;
  longint accumulate[2] = '{-1, -1};
  longint stage1        = 0;
  longint last_point    = 0;
  longint release_point = 0;
  longint fit_result    = 0;
  longint hold          = 0;
  longint reuse         = -1;
  longint fit_cycle     = -1;
  longint result        = 0;

  always @(posedge cpa.core_clk) begin
    cycle++;
    if (cpa.u_averager.average_end) begin
      accumulate[cpa.u_averager.record_bank] = cycle;
    end
    if (cpa.axis_done && cycle - accumulate[cpa.axis_bank] > stage1) begin
      stage1 = cycle - accumulate[cpa.axis_bank];
    end
    if (cpa.u_resampler.start) begin
      stage2_start = cycle;
    end
    if (cpa.u_resampler.emit && cpa.u_resampler.last_point && cycle - stage2_start > last_point) begin
      last_point = cycle - stage2_start;
    end

    // the hold clears on the edge after the release pulse
    if (cpa.walk_done) begin
      if (cycle - stage2_start > release_point) begin
        release_point = cycle - stage2_start;
      end
      if (cycle + 1 - accumulate[cpa.walk_bank] > hold) begin
        hold = cycle + 1 - accumulate[cpa.walk_bank];
      end
    end
    // fit result to the last word of its packet in the output FIFO's sample
    // register, which the capacity case's packets are alone in
    if (fit_cycle >= 0 && cpa.u_output_fifo.push_sample && cpa.u_output_fifo.word_sample[33]) begin
      if (cycle - fit_cycle > result) begin
        result = cycle - fit_cycle;
      end
      fit_cycle = -1;
    end
    if (cpa.fit_valid) begin
      fit_cycle = cycle;
    end

    if (cpa.fit_valid && cycle - stage2_start > fit_result) begin
      fit_result = cycle - stage2_start;
    end

    // next record into a pair, from that pair's last accumulate
    if (cpa.u_averager.start_accept && accumulate[cpa.u_averager.start_bank] >= 0 &&
        (reuse < 0 || cycle - accumulate[cpa.u_averager.start_bank] < reuse)) begin
      reuse = cycle - accumulate[cpa.u_averager.start_bank];
    end
  end

  final begin
    $display("stage2 stage1_cycles %0d", stage1);
    $display("stage2 last_point_cycles %0d", last_point);
    $display("stage2 release_cycles %0d", release_point);
    $display("stage2 fit_result_cycles %0d", fit_result);
    $display("stage2 result_cycles %0d", result);
    $display("stage2 pair_hold_cycles %0d", hold);
    $display("stage2 pair_reuse_cycles %0d", reuse);
  end

endmodule

bind cpa cpa_stage2_probe u_stage2_probe ();
