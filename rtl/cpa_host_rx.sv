// ----------------------------------------------------------------------------
// cpa_host_rx.sv
// AXI4-Stream slave into the input packet FIFO
// ----------------------------------------------------------------------------

module cpa_host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        drain_req,
  output logic        fifo_wr_en,
  output logic [33:0] fifo_wr_data,
  input  logic        fifo_full,
  output logic        stopped
);

  logic        accept;
  logic        keep;
  logic [33:0] beat;
  logic        in_packet;
  logic        discarding;
  logic        main_valid;
  logic [33:0] main_word;
  logic        skid_valid;
  logic [33:0] skid_word;
  logic        main_free;
  logic        skid_valid_next;

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  // Input is dropped through the first tlast after reset, because the reset
  // may have cut a packet that the sender is still finishing.
  assign accept = s_axis_tvalid && s_axis_tready;
  assign keep   = accept && !discarding;
  assign beat   = {s_axis_tlast, !in_packet, s_axis_tdata};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (accept) begin
      discarding <= discarding && !s_axis_tlast;
    end
  end

  // The first flag of a word comes from in_packet, so in_packet is cleared
  // with the word registers and not by rst_n. After a host reset it is written
  // again by the discarded beats before any beat is kept.
  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !discarding && !s_axis_tlast;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two word registers keep tready a plain flop at full rate. The second one
  // holds a beat only when the FIFO refuses the first while a beat is
  // accepted. They are cleared with the FIFO's write half and not by rst_n, so
  // that a host reset keeps the words already taken. The word registers load
  // on the valid flags and the FIFO's full flag alone, and the accept, which
  // rst_n can change at the edge, sets only the one-bit valid flags.
  assign main_free       = !main_valid || !fifo_full;
  assign fifo_wr_en      = main_valid && !fifo_full;
  assign fifo_wr_data    = main_word;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || keep);

  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || keep;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Word registers
  always_ff @(posedge clk or negedge word_rst_n) begin
    if (!word_rst_n) begin
      main_word <= '0;
      skid_word <= '0;
    end else begin
      if (main_free) begin
        main_word <= skid_valid ? skid_word : beat;
      end
      if (!main_free && !skid_valid) begin
        skid_word <= beat;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !drain_req && !skid_valid_next;
    end
  end

  assign stopped = drain_req && !s_axis_tready;

endmodule
