// ----------------------------------------------------------------------------
// cpa_config.sv
// Input packet decoder, registers and basis loads
// ----------------------------------------------------------------------------

module cpa_config
  import cpa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pkt_empty,
  input  logic [33:0]             pkt_word,
  output logic                    pkt_pop,
  input  logic                    quiet,
  output logic                    packet_waiting,

  output logic                    cfg_run,
  output logic [3:0]              cfg_avg_exp,
  output logic [15:0]             cfg_axis_scale,
  output logic [31:0]             cfg_grid_start,
  output logic [15:0]             cfg_grid_step,
  output logic [7:0]              cfg_record_every,

  output logic [BASIS_MACROS-1:0] basis_we,
  output logic [7:0]              basis_wr_addr,
  output logic [31:0]             basis_wdata,
  output logic                    basis_wmask_hi,
  output logic                    pkt_error
);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    CONFIG_VALUE,
    BASIS_DATA,
    DISCARD
  } state_t;

  state_t state;

  logic        word_last;
  logic        word_first;
  logic [31:0] word_data;
  logic        word_present;
  logic [3:0]  word_type;

  assign word_last    = pkt_word[33];
  assign word_first   = pkt_word[32];
  assign word_data    = pkt_word[31:0];
  assign word_present = !pkt_empty;
  assign word_type    = word_data[31:28];

  // A first word is taken only from a quiet core and only once the averager
  // has seen packet_waiting for a cycle. packet_waiting is registered to keep
  // the FIFO-to-FIFO path short, and the extra cycle stops an average from
  // starting in the same cycle as the packet. A first word inside a packet
  // closes that packet and is decoded again.
  logic header_take;
  logic packet_cut;
  logic body_take;
  logic header_ready;

  assign header_ready = word_present && word_first && quiet && packet_waiting;
  assign header_take  = (state == WAIT_FIRST) && header_ready;
  assign packet_cut   = (state != WAIT_FIRST) && word_present && word_first;
  assign body_take    = (state != WAIT_FIRST) && word_present && !word_first;

  assign pkt_pop = word_present && ((state == WAIT_FIRST) ? (!word_first || header_ready) : !word_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_waiting <= 1'b0;
    end else begin
      packet_waiting <= (state != WAIT_FIRST) || (word_present && word_first);
    end
  end

  // Header decode
  logic [2:0] header_term;
  logic       header_term_valid;

  assign header_term       = word_data[2:0];
  assign header_term_valid = ({1'b0, header_term} < 4'(FIT_TERMS));

  // Register address decode
  logic [7:0] config_address;
  logic       address_known;

  assign address_known = (config_address <= REG_RECORD_EVERY);

  logic [2:0] basis_term;
  logic [8:0] basis_count;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic error_now;
  logic register_write;

  always_comb begin
    error_now      = 1'b0;
    register_write = 1'b0;

    if (header_take) begin
      unique case (word_type)
        PKT_NULL: begin
          error_now = 1'b0;
        end
        PKT_CONFIG: begin
          error_now = word_last;
        end
        PKT_BASIS: begin
          error_now = word_last || !header_term_valid;
        end
        default: begin
          error_now = 1'b1;
        end
      endcase
    end else if (packet_cut) begin
      error_now = (state == CONFIG_VALUE) || (state == BASIS_DATA);
    end else if (body_take) begin
      unique case (state)
        CONFIG_VALUE: begin
          error_now      = !word_last || !address_known;
          register_write = word_last && address_known;
        end
        BASIS_DATA: begin
          error_now = basis_count[8] || (word_last && basis_count != 9'd255);
        end
        default: begin
          error_now = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= WAIT_FIRST;
      config_address <= 8'd0;
      basis_term     <= 3'd0;
      basis_count    <= 9'd0;
    end else if (header_take) begin
      config_address <= word_data[7:0];
      basis_term     <= header_term;
      basis_count    <= 9'd0;
      if (word_last) begin
        state <= WAIT_FIRST;
      end else if (word_type == PKT_CONFIG) begin
        state <= CONFIG_VALUE;
      end else if (word_type == PKT_BASIS && header_term_valid) begin
        state <= BASIS_DATA;
      end else begin
        state <= DISCARD;
      end
    end else if (packet_cut) begin
      state <= WAIT_FIRST;
    end else if (body_take) begin
      if (word_last) begin
        state <= WAIT_FIRST;
      end else if (state == CONFIG_VALUE) begin
        state <= DISCARD;
      end else if (state == BASIS_DATA && basis_count[8]) begin
        state <= DISCARD;
      end
      if (state == BASIS_DATA && !basis_count[8]) begin
        basis_count <= basis_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_error <= 1'b0;
    end else begin
      pkt_error <= error_now;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run          <= 1'b0;
      cfg_avg_exp      <= 4'd0;
      cfg_axis_scale   <= 16'h0100;
      cfg_grid_start   <= 32'd0;
      cfg_grid_step    <= 16'h0100;
      cfg_record_every <= 8'd0;
    end else if (register_write) begin
      unique case (config_address)
        REG_RUN:          cfg_run          <= word_data[0];
        REG_AVG_EXP:      cfg_avg_exp      <= (word_data[3:0] > 4'd12) ? 4'd12 : word_data[3:0];
        REG_AXIS_SCALE:   cfg_axis_scale   <= word_data[15:0];
        REG_GRID_START:   cfg_grid_start   <= word_data;
        REG_GRID_STEP:    cfg_grid_step    <= word_data[15:0];
        REG_RECORD_EVERY: cfg_record_every <= word_data[7:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Basis writes
  // --------------------------------------------------------------------------

  // Both halves carry the coefficient, the write mask picks the term's half.
  logic basis_write;

  assign basis_write = body_take && (state == BASIS_DATA) && !basis_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_we       <= '0;
      basis_wr_addr  <= 8'd0;
      basis_wdata    <= 32'd0;
      basis_wmask_hi <= 1'b0;
    end else begin
      for (int m = 0; m < BASIS_MACROS; m++) begin
        basis_we[m] <= basis_write && (basis_term[2:1] == 2'(m));
      end
      if (basis_write) begin
        basis_wr_addr  <= basis_count[7:0];
        basis_wdata    <= {word_data[15:0], word_data[15:0]};
        basis_wmask_hi <= basis_term[0];
      end
    end
  end

endmodule
