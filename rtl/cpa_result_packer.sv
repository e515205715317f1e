// ----------------------------------------------------------------------------
// cpa_result_packer.sv
// Result and record packets for the output FIFO
// ----------------------------------------------------------------------------

module cpa_result_packer
  import cpa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       fit_valid,
  input  logic                       fit_bank,
  input  logic [FIT_TERMS-1:0][31:0] fit_result,
  input  logic                       fit_clamp_low,
  input  logic                       fit_clamp_high,
  input  logic                       pkt_error,

  input  logic [1:0][11:0]           bank_seq,
  input  logic [1:0][7:0]            bank_skipped,
  input  logic [1:0][7:0]            bank_aborted,
  input  logic [1:0]                 bank_readout,

  output logic [1:0]                 ro_rd_en,
  output logic [8:0]                 ro_rd_addr,
  input  logic [1:0][31:0]           ro_et_rdata0,
  input  logic [1:0][31:0]           ro_gas_rdata0,

  output logic                       ofifo_wr,
  output logic [33:0]                ofifo_data,
  input  logic                       ofifo_full,

  output logic                       result_pending,
  output logic                       readout_done,
  output logic                       readout_bank,
  output logic                       busy
);

  localparam int RESULT_WORDS = FIT_TERMS + 2;
  localparam int BUFFER_DEPTH = 4;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_RESULT,
    SEND_RECORD_HEADER,
    SEND_RECORD_DATA
  } send_state_t;

  send_state_t out_state;
  logic [3:0] word_count;
  logic       write_now;
  logic       packet_end;

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------

  logic                       result_bank;
  logic [FIT_TERMS-1:0][31:0] result_word;
  logic [11:0]                result_seq;
  logic [7:0]                 result_skipped;
  logic [7:0]                 result_aborted;
  logic                       result_clamp_low;
  logic                       result_clamp_high;
  logic                       result_readout;
  logic                       error_seen;
  logic                       result_sent;

  // Stage 2 starts a record only with no result pending, so a fit never
  // finds the previous result unsent.
  assign result_sent = write_now && (out_state == SEND_RESULT) && packet_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending    <= 1'b0;
      result_bank       <= 1'b0;
      result_word       <= '0;
      result_seq        <= 12'd0;
      result_skipped    <= 8'd0;
      result_aborted    <= 8'd0;
      result_clamp_low  <= 1'b0;
      result_clamp_high <= 1'b0;
      result_readout    <= 1'b0;
    end else if (fit_valid) begin
      result_pending    <= 1'b1;
      result_bank       <= fit_bank;
      result_word       <= fit_result;
      result_seq        <= bank_seq[fit_bank];
      result_skipped    <= bank_skipped[fit_bank];
      result_aborted    <= bank_aborted[fit_bank];
      result_clamp_low  <= fit_clamp_low;
      result_clamp_high <= fit_clamp_high;
      result_readout    <= bank_readout[fit_bank];
    end else if (result_sent) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else if (pkt_error) begin
      error_seen <= 1'b1;
    end else if (result_sent) begin
      error_seen <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Readout queue
  // --------------------------------------------------------------------------

  logic        queue_valid;
  logic        queue_bank;
  logic [11:0] queue_seq;

  logic        readout_active;
  logic        readout_pair;
  logic [11:0] readout_seq;
  logic [5:0]  packet_count;
  logic        readout_start;
  logic        readout_finish;

  assign readout_start  = (out_state == SEND_IDLE) && !result_pending && !readout_active && queue_valid;
  assign readout_finish = write_now && (out_state == SEND_RECORD_DATA) && packet_end && (packet_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_bank  <= 1'b0;
      queue_seq   <= 12'd0;
    end else if (result_sent && result_readout) begin
      queue_valid <= 1'b1;
      queue_bank  <= result_bank;
      queue_seq   <= result_seq;
    end else if (readout_start) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_pair   <= 1'b0;
      readout_seq    <= 12'd0;
    end else if (readout_start) begin
      readout_active <= 1'b1;
      readout_pair   <= queue_bank;
      readout_seq    <= queue_seq;
    end else if (readout_finish) begin
      readout_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_done <= 1'b0;
      readout_bank <= 1'b0;
    end else begin
      readout_done <= readout_finish;
      if (readout_finish) begin
        readout_bank <= readout_pair;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record reads
  // --------------------------------------------------------------------------

  // Words are fetched up to four ahead of the output, counting reads still in
  // flight, so a full output FIFO never loses a word.
  logic [10:0] issue_count;
  logic        issue;
  logic        fetch_valid;
  logic        fetch_channel;
  logic        align_valid;
  logic        align_channel;
  logic        arrive_valid;
  logic        arrive_channel;

  logic [BUFFER_DEPTH-1:0][23:0] buffer_data;
  logic [1:0]                    buffer_write_pointer;
  logic [1:0]                    buffer_read_pointer;
  logic [2:0]                    buffer_count;
  logic                          buffer_pop;
  logic [2:0]                    buffer_claim;

  assign buffer_claim = buffer_count + 3'(fetch_valid) + 3'(align_valid) + 3'(arrive_valid);
  assign issue        = readout_active && !issue_count[10] && (buffer_claim < 3'(BUFFER_DEPTH) + 3'(buffer_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 11'd0;
    end else if (readout_start) begin
      issue_count <= 11'd0;
    end else if (issue) begin
      issue_count <= issue_count + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_rd_en       <= 2'b00;
      ro_rd_addr     <= 9'd0;
      fetch_valid    <= 1'b0;
      fetch_channel  <= 1'b0;
      align_valid    <= 1'b0;
      align_channel  <= 1'b0;
      arrive_valid   <= 1'b0;
      arrive_channel <= 1'b0;
    end else begin
      ro_rd_en       <= issue ? (readout_pair ? 2'b10 : 2'b01) : 2'b00;
      fetch_valid    <= issue;
      if (issue) begin
        ro_rd_addr    <= issue_count[8:0];
        fetch_channel <= issue_count[9];
      end
      align_valid    <= fetch_valid;
      align_channel  <= fetch_channel;
      arrive_valid   <= align_valid;
      arrive_channel <= align_channel;
    end
  end

  logic [23:0] arrive_word;

  logic [31:0] arrive_etalon;
  logic [31:0] arrive_gas;

  assign arrive_etalon = readout_pair ? ro_et_rdata0[1] : ro_et_rdata0[0];
  assign arrive_gas    = readout_pair ? ro_gas_rdata0[1] : ro_gas_rdata0[0];
  assign arrive_word   = arrive_channel ? arrive_gas[23:0] : arrive_etalon[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data          <= '0;
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer  <= 2'd0;
      buffer_count         <= 3'd0;
    end else begin
      if (arrive_valid) begin
        buffer_data[buffer_write_pointer] <= arrive_word;
        buffer_write_pointer              <= buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(arrive_valid) - 3'(buffer_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output packets
  // --------------------------------------------------------------------------

  logic        want_write;
  logic [31:0] out_data;
  logic        out_first;

  always_comb begin
    want_write = 1'b0;
    out_data   = 32'd0;
    out_first  = 1'b0;
    packet_end = 1'b0;
    unique case (out_state)
      SEND_RESULT: begin
        want_write = 1'b1;
        out_first  = (word_count == 4'd0);
        packet_end = (word_count == 4'(RESULT_WORDS - 1));
        if (word_count == 4'd0) begin
          out_data = {OUT_RESULT, 4'(FIT_TERMS), 12'd0, result_seq};
        end else if (packet_end) begin
          out_data = {13'd0, error_seen, result_clamp_high, result_clamp_low, result_aborted, result_skipped};
        end else begin
          out_data = result_word[word_count - 4'd1];
        end
      end
      SEND_RECORD_HEADER: begin
        want_write = 1'b1;
        out_first  = 1'b1;
        out_data   = {OUT_RECORD, packet_count[5], 2'd0, packet_count[4:0], 4'd0, 4'd0, readout_seq};
      end
      SEND_RECORD_DATA: begin
        want_write = (buffer_count != 3'd0);
        packet_end = (word_count == 4'd15);
        out_data   = {8'd0, buffer_data[buffer_read_pointer]};
      end
      default: begin
        want_write = 1'b0;
      end
    endcase
  end

  assign write_now  = want_write && !ofifo_full;
  assign buffer_pop = write_now && (out_state == SEND_RECORD_DATA);

  // Output register
  // The FIFO samples the word from a register that rst_n does not clear, so a
  // core reset at that edge can change only the one-bit valid. ofifo_full
  // counts the word held here.
  logic        out_valid;
  logic [33:0] out_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      out_word <= {packet_end, out_first, out_data};
    end
  end

  assign ofifo_wr   = out_valid;
  assign ofifo_data = out_word;

  // A waiting result goes out at the next record packet boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state    <= SEND_IDLE;
      word_count   <= 4'd0;
      packet_count <= 6'd0;
    end else begin
      unique case (out_state)
        SEND_IDLE: begin
          word_count <= 4'd0;
          if (result_pending) begin
            out_state <= SEND_RESULT;
          end else if (readout_active) begin
            out_state <= SEND_RECORD_HEADER;
          end
          if (readout_start) begin
            packet_count <= 6'd0;
          end
        end
        SEND_RESULT: begin
          if (write_now) begin
            word_count <= word_count + 4'd1;
            if (packet_end) begin
              out_state <= SEND_IDLE;
            end
          end
        end
        SEND_RECORD_HEADER: begin
          if (write_now) begin
            word_count <= 4'd0;
            out_state  <= SEND_RECORD_DATA;
          end
        end
        default: begin
          if (write_now) begin
            word_count <= word_count + 4'd1;
            if (packet_end) begin
              packet_count <= packet_count + 6'd1;
              out_state    <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign busy = result_pending || queue_valid || readout_active;

endmodule
