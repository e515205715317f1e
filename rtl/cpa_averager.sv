// ----------------------------------------------------------------------------
// cpa_averager.sv
// Ping-pong record averager over two bank pairs
// ----------------------------------------------------------------------------

module cpa_averager (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             adc_empty,
  input  logic [26:0]      adc_word,
  output logic             adc_pop,

  input  logic             cfg_run,
  input  logic [3:0]       cfg_avg_exp,
  input  logic [7:0]       cfg_record_every,
  input  logic             packet_waiting,

  output logic [1:0]       bank_rd_en,
  output logic [8:0]       bank_rd_addr,
  input  logic [1:0][31:0] et_rdata1,
  input  logic [1:0][31:0] gas_rdata1,
  output logic [1:0]       bank_wr_en,
  output logic [8:0]       bank_wr_addr,
  output logic [31:0]      et_wdata,
  output logic [31:0]      gas_wdata,

  output logic             et_valid,
  output logic [8:0]       et_index,
  output logic [23:0]      et_sum,
  output logic             et_bank,
  output logic             et_start,
  output logic             et_abort,

  output logic             avg_done,
  output logic             avg_bank,
  input  logic             walk_done,
  input  logic             walk_bank,
  input  logic             readout_done,
  input  logic             readout_bank,
  output logic [1:0][11:0] bank_seq,
  output logic [1:0][7:0]  bank_skipped,
  output logic [1:0][7:0]  bank_aborted,
  output logic [1:0]       bank_readout,
  output logic             active,
  output logic             record_open
);

  // --------------------------------------------------------------------------
  // Record control
  // --------------------------------------------------------------------------

  logic [11:0] word_gas;
  logic [11:0] word_etalon;
  logic        word_start;
  logic        word_end;
  logic        word_abort;
  logic        word_present;

  assign word_gas     = adc_word[11:0];
  assign word_etalon  = adc_word[23:12];
  assign word_start   = adc_word[24];
  assign word_end     = adc_word[25];
  assign word_abort   = adc_word[26];
  assign word_present = !adc_empty;

  logic        accumulating;
  logic [8:0]  sample_index;
  logic [12:0] record_count;
  logic        last_bank;
  logic        record_bank;
  logic        record_first;
  logic        record_final;
  logic [1:0]  walk_hold;
  logic [1:0]  readout_hold;
  logic [11:0] sequence_count;
  logic [7:0]  skip_count;
  logic [7:0]  abort_count;
  logic [7:0]  readout_count;

  // Average length
  logic [3:0]  average_exp;
  logic [12:0] final_count;

  assign average_exp = (cfg_avg_exp > 4'd12) ? 4'd12 : cfg_avg_exp;
  assign final_count = 13'((13'd1 << average_exp) - 13'd1);

  // Destination choice for a start word
  logic [1:0] held;
  logic       start_first;
  logic       start_bank;
  logic       start_final;
  logic       start_blocked;

  assign held          = walk_hold | readout_hold;
  assign start_first   = (record_count == 13'd0);
  assign start_bank    = (start_first && held[!last_bank]) ? last_bank : !last_bank;
  assign start_final   = (record_count == final_count);
  assign start_blocked = held[start_bank] || (start_first && packet_waiting);

  // Word events
  logic idle_start;
  logic start_accept;
  logic start_skip;
  logic at_last;
  logic sample_accept;
  logic record_end;
  logic record_cut;
  logic average_end;

  assign idle_start    = !accumulating && word_present && word_start;
  assign start_accept  = idle_start && cfg_run && !start_blocked;
  assign start_skip    = idle_start && cfg_run && start_blocked;
  assign at_last       = (sample_index == 9'd511);
  assign sample_accept = accumulating && word_present && !word_start && !word_abort && (word_end == at_last);
  assign record_end    = sample_accept && at_last;
  assign average_end   = record_end && record_final;

  // A start word inside a record, a misplaced end flag or an abort word cuts
  // the open record. An ADC reset reaches the core as an abort word.
  assign record_cut = accumulating && word_present && (word_start || word_abort || (word_end != at_last));

  // A start word found inside a record stays in the FIFO and is decoded again
  // once the cut record is closed.
  assign adc_pop = word_present && !(accumulating && word_start);

  // Readout selection
  logic       readout_now;
  logic [8:0] readout_next;

  assign readout_next = {1'b0, readout_count} + 9'd1;
  assign readout_now  = (cfg_record_every != 8'd0) && (readout_next >= {1'b0, cfg_record_every});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      sample_index <= 9'd0;
      record_bank  <= 1'b0;
      record_first <= 1'b0;
      record_final <= 1'b0;
    end else if (start_accept) begin
      accumulating <= 1'b1;
      sample_index <= 9'd1;
      record_bank  <= start_bank;
      record_first <= start_first;
      record_final <= start_final;
    end else if (record_cut || record_end) begin
      accumulating <= 1'b0;
      sample_index <= 9'd0;
    end else if (sample_accept) begin
      sample_index <= sample_index + 9'd1;
    end
  end

  // Average progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 13'd0;
      last_bank    <= 1'b1;
    end else if (record_end) begin
      record_count <= record_final ? 13'd0 : record_count + 13'd1;
      last_bank    <= record_bank;
    end
  end

  // Skip and abort counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count  <= 8'd0;
      abort_count <= 8'd0;
    end else if (average_end) begin
      skip_count  <= 8'd0;
      abort_count <= 8'd0;
    end else begin
      if (start_skip && skip_count != 8'hFF) begin
        skip_count <= skip_count + 8'd1;
      end
      if (record_cut && abort_count != 8'hFF) begin
        abort_count <= abort_count + 8'd1;
      end
    end
  end

  // Completed averages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= 12'd0;
      readout_count  <= 8'd0;
    end else if (cfg_record_every == 8'd0) begin
      readout_count <= 8'd0;
      if (average_end) begin
        sequence_count <= sequence_count + 12'd1;
      end
    end else if (average_end) begin
      sequence_count <= sequence_count + 12'd1;
      readout_count  <= readout_now ? 8'd0 : readout_next[7:0];
    end
  end

  // Pair status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_seq     <= '0;
      bank_skipped <= '0;
      bank_aborted <= '0;
      bank_readout <= '0;
    end else if (average_end) begin
      bank_seq[record_bank]     <= sequence_count;
      bank_skipped[record_bank] <= skip_count;
      bank_aborted[record_bank] <= abort_count;
      bank_readout[record_bank] <= readout_now;
    end
  end

  // Pair holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_hold    <= 2'b00;
      readout_hold <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (average_end && record_bank == b[0]) begin
          walk_hold[b]    <= 1'b1;
          readout_hold[b] <= readout_now;
        end else begin
          if (walk_done && walk_bank == b[0]) begin
            walk_hold[b] <= 1'b0;
          end
          if (readout_done && readout_bank == b[0]) begin
            readout_hold[b] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write pipeline
  // --------------------------------------------------------------------------

  // Control flags ride in ungated registers, samples and sums in gated ones.
  logic       fetch_write;
  logic       fetch_abort;
  logic       fetch_bank;
  logic       fetch_first;
  logic       fetch_final;
  logic       fetch_last;
  logic [8:0] fetch_index;
  logic [11:0] fetch_gas;
  logic [11:0] fetch_etalon;

  logic       align_write;
  logic       align_abort;
  logic       align_bank;
  logic       align_first;
  logic       align_final;
  logic       align_last;

  logic       add_write;
  logic       add_abort;
  logic       add_bank;
  logic       add_first;
  logic       add_final;
  logic       add_last;

  logic       store_write;
  logic       store_abort;
  logic       store_bank;
  logic       store_final;
  logic       store_last;
  logic       store_start;

  logic       pipeline_enable;
  logic       gated_clk;

  assign pipeline_enable = fetch_write || align_write || add_write;

  cpa_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  // Fetch stage, drives the source read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_write  <= 1'b0;
      fetch_abort  <= 1'b0;
      fetch_bank   <= 1'b0;
      fetch_first  <= 1'b0;
      fetch_final  <= 1'b0;
      fetch_last   <= 1'b0;
      fetch_index  <= 9'd0;
      fetch_gas    <= 12'd0;
      fetch_etalon <= 12'd0;
      bank_rd_en   <= 2'b00;
    end else begin
      fetch_write <= start_accept || sample_accept;
      fetch_abort <= record_cut;
      fetch_last  <= record_end;
      if (start_accept) begin
        fetch_bank  <= start_bank;
        fetch_first <= start_first;
        fetch_final <= start_final;
        fetch_index <= 9'd0;
      end else begin
        fetch_bank  <= record_bank;
        fetch_first <= record_first;
        fetch_final <= record_final;
        fetch_index <= sample_index;
      end
      if (start_accept || sample_accept) begin
        fetch_gas    <= word_gas;
        fetch_etalon <= word_etalon;
      end
      if (start_accept) begin
        bank_rd_en <= start_first ? 2'b00 : (start_bank ? 2'b01 : 2'b10);
      end else if (sample_accept) begin
        bank_rd_en <= record_first ? 2'b00 : (record_bank ? 2'b01 : 2'b10);
      end else begin
        bank_rd_en <= 2'b00;
      end
    end
  end

  assign bank_rd_addr = fetch_index;

  // Alignment and add stages, control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_write <= 1'b0;
      align_abort <= 1'b0;
      align_bank  <= 1'b0;
      align_first <= 1'b0;
      align_final <= 1'b0;
      align_last  <= 1'b0;
      add_write   <= 1'b0;
      add_abort   <= 1'b0;
      add_bank    <= 1'b0;
      add_first   <= 1'b0;
      add_final   <= 1'b0;
      add_last    <= 1'b0;
    end else begin
      align_write <= fetch_write;
      align_abort <= fetch_abort;
      align_bank  <= fetch_bank;
      align_first <= fetch_first;
      align_final <= fetch_final;
      align_last  <= fetch_last;
      add_write   <= align_write;
      add_abort   <= align_abort;
      add_bank    <= align_bank;
      add_first   <= align_first;
      add_final   <= align_final;
      add_last    <= align_last;
    end
  end

  // Alignment and add stages, data
  logic [8:0]  align_index;
  logic [11:0] align_gas;
  logic [11:0] align_etalon;
  logic [8:0]  add_index;
  logic [11:0] add_gas;
  logic [11:0] add_etalon;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_index  <= 9'd0;
      align_gas    <= 12'd0;
      align_etalon <= 12'd0;
      add_index    <= 9'd0;
      add_gas      <= 12'd0;
      add_etalon   <= 12'd0;
    end else begin
      align_index  <= fetch_index;
      align_gas    <= fetch_gas;
      align_etalon <= fetch_etalon;
      add_index    <= align_index;
      add_gas      <= align_gas;
      add_etalon   <= align_etalon;
    end
  end

  // Accumulate, the source pair is the other one
  logic [23:0] etalon_previous;
  logic [23:0] gas_previous;
  logic [23:0] etalon_total;
  logic [23:0] gas_total;

  logic [31:0] etalon_source;
  logic [31:0] gas_source;

  assign etalon_source   = add_bank ? et_rdata1[0] : et_rdata1[1];
  assign gas_source      = add_bank ? gas_rdata1[0] : gas_rdata1[1];
  assign etalon_previous = add_first ? 24'd0 : etalon_source[23:0];
  assign gas_previous    = add_first ? 24'd0 : gas_source[23:0];
  assign etalon_total    = etalon_previous + {12'd0, add_etalon};
  assign gas_total       = gas_previous + {12'd0, add_gas};

  // Store stage
  logic [8:0]  store_index;
  logic [23:0] store_etalon;
  logic [23:0] store_gas;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_index  <= 9'd0;
      store_etalon <= 24'd0;
      store_gas    <= 24'd0;
    end else begin
      store_index  <= add_index;
      store_etalon <= etalon_total;
      store_gas    <= gas_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_abort <= 1'b0;
      store_bank  <= 1'b0;
      store_final <= 1'b0;
      store_last  <= 1'b0;
      store_start <= 1'b0;
      bank_wr_en  <= 2'b00;
    end else begin
      store_write <= add_write;
      store_abort <= add_abort;
      store_bank  <= add_bank;
      store_final <= add_final;
      store_last  <= add_last;
      store_start <= add_write && (add_index == 9'd0);
      bank_wr_en  <= add_write ? (add_bank ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  assign bank_wr_addr = store_index;
  assign et_wdata     = {8'd0, store_etalon};
  assign gas_wdata    = {8'd0, store_gas};

  // Etalon stream of the final record
  assign et_valid = store_write && store_final;
  assign et_index = store_index;
  assign et_sum   = store_etalon;
  assign et_bank  = store_bank;
  assign et_start = store_start && store_final;
  assign et_abort = store_abort && store_final;

  assign avg_done = store_write && store_final && store_last;
  assign avg_bank = store_bank;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  logic pipeline_busy;

  assign pipeline_busy = fetch_write || fetch_abort || align_write || align_abort ||
                         add_write || add_abort || store_write || store_abort;
  assign active        = accumulating || (record_count != 13'd0) || pipeline_busy;
  assign record_open   = accumulating || pipeline_busy;

endmodule
