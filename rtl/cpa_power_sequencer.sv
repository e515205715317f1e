// ----------------------------------------------------------------------------
// cpa_power_sequencer.sv
// Stop and restart handshakes for the core and host clocks
// ----------------------------------------------------------------------------

module cpa_power_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic pm_core_stop_req,
  output logic pm_core_stop_ack,
  input  logic pm_host_stop_req,
  output logic pm_host_stop_ack,
  input  logic core_drained,
  input  logic adc_paused,
  input  logic core_gate_echo,
  input  logic host_drained,
  input  logic host_gate_echo,
  output logic core_drain_req,
  output logic adc_pause_req,
  output logic core_gate_enable,
  output logic host_drain_req,
  output logic host_gate_enable
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    CLOSE,
    STOPPED,
    OPEN
  } state_t;

  logic   core_req;
  logic   host_req;
  logic   core_drained_synced;
  logic   adc_paused_synced;
  logic   core_echo_synced;
  logic   host_drained_synced;
  logic   host_echo_synced;
  state_t core_state;
  state_t host_state;
  state_t core_state_next;
  state_t host_state_next;

  // ==========================================================================
  // Inputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      host_req <= 1'b0;
    end else begin
      core_req <= pm_core_stop_req;
      host_req <= pm_host_stop_req;
    end
  end

  cpa_sync #(.RESET_VALUE(1'b0)) u_core_drained_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_drained),
    .q     (core_drained_synced)
  );

  cpa_sync #(.RESET_VALUE(1'b1)) u_adc_paused_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (adc_paused),
    .q     (adc_paused_synced)
  );

  cpa_sync #(.RESET_VALUE(1'b1)) u_core_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_gate_echo),
    .q     (core_echo_synced)
  );

  cpa_sync #(.RESET_VALUE(1'b0)) u_host_drained_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_drained),
    .q     (host_drained_synced)
  );

  cpa_sync #(.RESET_VALUE(1'b1)) u_host_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_gate_echo),
    .q     (host_echo_synced)
  );

  // ==========================================================================
  // Core sequence
  // ==========================================================================

  // A request that falls before the acknowledge reopens at once. The return
  // to RUN also waits for the drained level to fall, so that a stale level
  // cannot end the drain of the next stop early.
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      RUN: begin
        if (core_req) begin
          core_state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!core_req) begin
          core_state_next = OPEN;
        end else if (core_drained_synced && adc_paused_synced) begin
          core_state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (!core_req) begin
          core_state_next = OPEN;
        end else if (!core_echo_synced) begin
          core_state_next = STOPPED;
        end
      end
      STOPPED: begin
        if (!core_req) begin
          core_state_next = OPEN;
        end
      end
      OPEN: begin
        if (core_echo_synced && !core_drained_synced) begin
          core_state_next = RUN;
        end
      end
      default: begin
        core_state_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state       <= RUN;
      core_drain_req   <= 1'b0;
      adc_pause_req    <= 1'b0;
      core_gate_enable <= 1'b1;
      pm_core_stop_ack <= 1'b0;
    end else begin
      core_state       <= core_state_next;
      core_drain_req   <= (core_state_next == DRAIN || core_state_next == CLOSE || core_state_next == STOPPED);
      adc_pause_req    <= (core_state_next == DRAIN || core_state_next == CLOSE || core_state_next == STOPPED);
      core_gate_enable <= core_state_next != CLOSE && core_state_next != STOPPED;
      pm_core_stop_ack <= core_state_next == STOPPED || (core_state_next == OPEN && pm_core_stop_ack);
    end
  end

  // ==========================================================================
  // Host sequence
  // ==========================================================================

  always_comb begin
    host_state_next = host_state;
    case (host_state)
      RUN: begin
        if (host_req) begin
          host_state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!host_req) begin
          host_state_next = OPEN;
        end else if (host_drained_synced) begin
          host_state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (!host_req) begin
          host_state_next = OPEN;
        end else if (!host_echo_synced) begin
          host_state_next = STOPPED;
        end
      end
      STOPPED: begin
        if (!host_req) begin
          host_state_next = OPEN;
        end
      end
      OPEN: begin
        if (host_echo_synced && !host_drained_synced) begin
          host_state_next = RUN;
        end
      end
      default: begin
        host_state_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state       <= RUN;
      host_drain_req   <= 1'b0;
      host_gate_enable <= 1'b1;
      pm_host_stop_ack <= 1'b0;
    end else begin
      host_state       <= host_state_next;
      host_drain_req   <= (host_state_next == DRAIN || host_state_next == CLOSE || host_state_next == STOPPED);
      host_gate_enable <= host_state_next != CLOSE && host_state_next != STOPPED;
      pm_host_stop_ack <= host_state_next == STOPPED || (host_state_next == OPEN && pm_host_stop_ack);
    end
  end

endmodule
