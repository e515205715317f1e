// ----------------------------------------------------------------------------
// cpa_async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ----------------------------------------------------------------------------

module cpa_async_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] rd_gray_synced;
  logic                wr_push;

  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic [DEPTH_LOG2:0] rd_gray_next;
  logic [DEPTH_LOG2:0] wr_gray_synced;
  logic                rd_pop;

  // ==========================================================================
  // Write half
  // ==========================================================================

  assign wr_push        = wr_en & !wr_full;
  assign wr_binary_next = wr_binary + (DEPTH_LOG2 + 1)'(wr_push);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_full   <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      wr_full   <= wr_gray_next == {~rd_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_synced[DEPTH_LOG2-2:0]};
    end
  end

  // Storage, no reset
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read pointer into the write clock
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_rd_gray_sync
    cpa_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_synced[i])
    );
  end

  // ==========================================================================
  // Read half
  // ==========================================================================

  assign rd_pop         = rd_en & !rd_empty;
  assign rd_binary_next = rd_binary + (DEPTH_LOG2 + 1)'(rd_pop);
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_empty  <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      rd_empty  <= rd_gray_next == wr_gray_synced;
    end
  end

  // Head word, first-word fall-through
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

  // Write pointer into the read clock
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_wr_gray_sync
    cpa_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_synced[i])
    );
  end

endmodule
