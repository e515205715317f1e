// ----------------------------------------------------------------------------
// cpa_async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ----------------------------------------------------------------------------

module cpa_async_fifo #(
  parameter int               WIDTH        = 34,
  parameter int               DEPTH_LOG2   = 4,
  parameter bit               CLOSE_CUT    = 1'b0,
  parameter logic [WIDTH-1:0] CUT_WORD     = '0,
  parameter logic [WIDTH-1:0] CLOSE_FLAGS  = {1'b1, {(WIDTH - 1){1'b0}}},
  parameter bit               CARRY_LEVEL  = 1'b0,
  parameter bit               KEEP_UNTAKEN = 1'b0,
  parameter bit               STAGED_WRITER = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             writer_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_full_staged,
  input  logic             wr_level,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             reader_rst_n,
  input  logic             rd_en,
  input  logic             rd_take,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];

  // The writer's and the reader's logic reach each half only through the
  // *_sample registers. A one-sided reset clears that logic at any point of
  // the clock period, and a half that is kept running must see the change on
  // its own edge, in one register, and not in every pointer bit.

  logic                push_sample;
  logic [WIDTH-1:0]    word_sample;
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] wr_binary_ahead;
  logic [DEPTH_LOG2:0] rd_gray_synced;
  logic [DEPTH_LOG2:0] full_pattern;
  logic                full_now;
  logic                full_ahead;
  logic                room;
  logic                cut_pending;
  logic                cut_push;

  logic                pop_sample;
  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_binary_ahead;
  logic [DEPTH_LOG2:0] head_gray;
  logic [DEPTH_LOG2:0] head_gray_ahead;
  logic [DEPTH_LOG2:0] head_binary;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic [DEPTH_LOG2:0] rd_ahead_next;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_synced;
  logic                rewind;
  logic [DEPTH_LOG2:0] taken_next;

  // ==========================================================================
  // Write half
  // ==========================================================================

  assign wr_binary_next  = wr_binary + (DEPTH_LOG2 + 1)'(push_sample);
  assign wr_binary_ahead = wr_binary_next + (DEPTH_LOG2 + 1)'(1);
  assign full_pattern    = {~rd_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_synced[DEPTH_LOG2-2:0]};

  // A word in the sample register already holds a place
  assign room     = !(full_now || (push_sample && full_ahead));
  assign cut_push = cut_pending && room;
  assign wr_full  = !room || cut_pending;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      push_sample <= 1'b0;
      word_sample <= '0;
    end else begin
      push_sample <= (wr_en && !wr_full) || cut_push;
      word_sample <= cut_push ? CUT_WORD : wr_data;
    end
  end

  // Full while in reset, so that no word is written into a cleared half
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary  <= '0;
      wr_gray    <= '0;
      full_now   <= 1'b1;
      full_ahead <= 1'b1;
    end else begin
      wr_binary  <= wr_binary_next;
      wr_gray    <= wr_binary_next ^ (wr_binary_next >> 1);
      full_now   <= (wr_binary_next ^ (wr_binary_next >> 1)) == full_pattern;
      full_ahead <= (wr_binary_ahead ^ (wr_binary_ahead >> 1)) == full_pattern;
    end
  end

  // Storage, no reset
  always_ff @(posedge wr_clk) begin
    if (push_sample) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= word_sample;
    end
  end

  // Writer with an output register
  // A writer that registers its word ahead of the FIFO decides one cycle
  // early, so the word in its register takes a place as well and wr_en is
  // never refused.
  if (STAGED_WRITER) begin : g_staged_writer
    logic [DEPTH_LOG2:0] wr_binary_two;
    logic                full_two;

    assign wr_binary_two  = wr_binary_next + (DEPTH_LOG2 + 1)'(2);
    assign wr_full_staged = cut_pending
                         || full_now
                         || ((push_sample || wr_en) && full_ahead)
                         || (push_sample && wr_en && full_two);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        full_two <= 1'b1;
      end else begin
        full_two <= (wr_binary_two ^ (wr_binary_two >> 1)) == full_pattern;
      end
    end

    always @(posedge wr_clk) begin
      if (wr_rst_n && wr_en) begin
        assert (!wr_full) else $error("word refused from a staged writer");
      end
    end
  end else begin : g_plain_writer
    assign wr_full_staged = wr_full;
  end

  // Cut packet close
  if (CLOSE_CUT) begin : g_close_cut
    logic writer_reset_sample;
    logic packet_open;
    logic open_ahead;

    // The writer's reset inside a packet appends the cut word after the last
    // word written, and further writes wait for it. A written word with any
    // of CLOSE_FLAGS set ends the packet, and any other word leaves it open.
    assign open_ahead = push_sample ? ((word_sample & CLOSE_FLAGS) == '0) : packet_open;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        writer_reset_sample <= 1'b0;
        packet_open         <= 1'b0;
        cut_pending         <= 1'b0;
      end else begin
        writer_reset_sample <= !writer_rst_n;
        packet_open         <= open_ahead;
        if (cut_push) begin
          cut_pending <= 1'b0;
        end else if (writer_reset_sample && open_ahead) begin
          cut_pending <= 1'b1;
        end
      end
    end
  end else begin : g_no_close_cut
    assign cut_pending = 1'b0;
  end

  // Writer's level carried with the write pointer
  if (CARRY_LEVEL) begin : g_carry_level
    logic level_sample;
    logic carried_level;

    // The level changes only in an edge in which the pointer does not, so
    // the pointer and the level form one code that changes by one bit per
    // edge. The reader then sees a level only together with every word
    // written before the writer raised it.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        level_sample  <= 1'b1;
        carried_level <= 1'b1;
      end else begin
        level_sample <= wr_level;
        if (!push_sample) begin
          carried_level <= level_sample;
        end
      end
    end

    cpa_sync #(.RESET_VALUE(1'b1)) u_level_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (carried_level),
      .q     (rd_level)
    );
  end else begin : g_no_level
    assign rd_level = 1'b0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_level;
    assign unused_level = wr_level;
    /* verilator lint_on UNUSEDSIGNAL */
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

  // The head moves on in the cycle after a pop, from the sample register
  assign head_binary = pop_sample ? rd_binary_ahead : rd_binary;
  assign rd_data     = storage[head_binary[DEPTH_LOG2-1:0]];
  assign rd_empty    = rewind || ((pop_sample ? head_gray_ahead : head_gray) == wr_gray_synced);

  assign rd_binary_next = rewind ? taken_next : head_binary;
  assign rd_ahead_next  = rd_binary_next + (DEPTH_LOG2 + 1)'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pop_sample <= 1'b0;
    end else begin
      pop_sample <= rd_en && !rd_empty;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary       <= '0;
      rd_binary_ahead <= (DEPTH_LOG2 + 1)'(1);
      head_gray       <= '0;
      head_gray_ahead <= (DEPTH_LOG2 + 1)'(1);
    end else begin
      rd_binary       <= rd_binary_next;
      rd_binary_ahead <= rd_ahead_next;
      head_gray       <= rd_binary_next ^ (rd_binary_next >> 1);
      head_gray_ahead <= rd_ahead_next ^ (rd_ahead_next >> 1);
    end
  end

  // Words kept until taken
  if (KEEP_UNTAKEN) begin : g_keep_untaken
    logic                take_sample;
    logic                rewind_sample;
    logic [DEPTH_LOG2:0] taken_binary;

    // Words are freed when the reader takes them. While the reader is in
    // reset, the head returns to the first word not taken and the FIFO reads
    // empty, so that no pop is left unmatched by a take.
    assign taken_next = taken_binary + (DEPTH_LOG2 + 1)'(take_sample);
    assign rewind     = rewind_sample;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        take_sample   <= 1'b0;
        rewind_sample <= 1'b0;
        taken_binary  <= '0;
        rd_gray       <= '0;
      end else begin
        take_sample   <= rd_take;
        rewind_sample <= !reader_rst_n;
        taken_binary  <= taken_next;
        rd_gray       <= taken_next ^ (taken_next >> 1);
      end
    end
  end else begin : g_free_on_pop
    assign taken_next = head_binary;
    assign rewind     = 1'b0;
    assign rd_gray    = head_gray;
  end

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
