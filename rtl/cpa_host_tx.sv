// ----------------------------------------------------------------------------
// cpa_host_tx.sv
// AXI4-Stream master from the output packet FIFO
// ----------------------------------------------------------------------------

module cpa_host_tx
  import cpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        drain_req,
  output logic        fifo_rd_en,
  output logic        fifo_take,
  input  logic [33:0] fifo_rd_data,
  input  logic        fifo_empty,
  output logic        idle
);

  logic head_last;
  logic head_first;
  logic slot_free;
  logic host_abort_pending;
  logic in_packet;
  logic offering_word;

  logic send_host_abort;
  logic send_word;
  logic drop_word;

  assign head_last  = fifo_rd_data[33];
  assign head_first = fifo_rd_data[32];
  assign slot_free  = !m_axis_tvalid || m_axis_tready;

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  // A word outside a packet that is not a first word belongs to a packet cut
  // by a reset, and is dropped without a beat. The FIFO keeps a loaded word
  // until it is taken or dropped, and offers it again after a host reset, so
  // nothing is dropped before the abort word, while a loaded word may still be
  // untaken behind the one at the head.
  assign send_host_abort = slot_free && !drain_req && host_abort_pending;
  assign send_word       = slot_free && !drain_req && !host_abort_pending && !fifo_empty &&
                           (in_packet || head_first);
  assign drop_word       = !host_abort_pending && !fifo_empty && !in_packet && !head_first;

  assign fifo_rd_en = send_word || drop_word;
  assign fifo_take  = (offering_word && m_axis_tready) || drop_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_abort_pending <= 1'b1;
      in_packet          <= 1'b0;
    end else begin
      if (send_host_abort) begin
        host_abort_pending <= 1'b0;
      end

      if (send_word) begin
        in_packet <= !head_last;
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= '0;
      offering_word <= 1'b0;
    end else if (slot_free) begin
      m_axis_tvalid <= send_host_abort || send_word;
      offering_word <= send_word;
      if (send_host_abort) begin
        m_axis_tlast <= 1'b1;
        m_axis_tdata <= ABORT_HOST_RESET;
      end else if (send_word) begin
        m_axis_tlast <= head_last;
        m_axis_tdata <= fifo_rd_data[31:0];
      end
    end
  end

  assign idle = !m_axis_tvalid;

endmodule
