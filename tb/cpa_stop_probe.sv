// ----------------------------------------------------------------------------
// cpa_stop_probe.sv
// Gated clock phases and restart edges for the stop report
// ----------------------------------------------------------------------------

// This file is bound into the design, which the sign-off bench may not do, so
// it is built only with the bench copies of the stop report. CPA_NETLIST
// binds the gate probe to the kit's clock-gate cell in a netlist.

`timescale 1ns/1ps

// ============================================================================
// Phases at one clock gate
// ============================================================================

module cpa_gate_probe (
  input logic clk_in,
  input logic clk_out
);

  realtime out_edge  = 0.0;
  realtime in_edge   = 0.0;
  realtime out_high  = 1.0e9;
  realtime out_low   = 1.0e9;
  realtime in_high   = 1.0e9;
  realtime in_low    = 1.0e9;
  longint  pulses    = 0;

  // Phases start at the first edge after time zero
  always @(clk_out) begin
    if (out_edge > 0.0) begin
      if (clk_out) begin
        out_low = ($realtime - out_edge < out_low) ? $realtime - out_edge : out_low;
      end
      else begin
        out_high = ($realtime - out_edge < out_high) ? $realtime - out_edge : out_high;
      end
    end
    if (clk_out) begin
      pulses++;
    end
    out_edge = $realtime;
  end

  always @(clk_in) begin
    if (in_edge > 0.0) begin
      if (clk_in) begin
        in_low = ($realtime - in_edge < in_low) ? $realtime - in_edge : in_low;
      end
      else begin
        in_high = ($realtime - in_edge < in_high) ? $realtime - in_edge : in_high;
      end
    end
    in_edge = $realtime;
  end

  final begin
    $display("gate %m high_ns %0.3f low_ns %0.3f clock_high_ns %0.3f clock_low_ns %0.3f pulses %0d",
             out_high, out_low, in_high, in_low, pulses);
  end

endmodule

// ============================================================================
// Request to first gated edge
// ============================================================================

// A restart is timed only when the request falls with the acknowledge high
// and rst_aon_n released, since a stop cancelled by rst_aon_n has no restart.
module cpa_restart_probe #(
  parameter string DOMAIN = "core"
) (
  input logic clk_aon,
  input logic rst_aon_n,
  input logic request,
  input logic acknowledge,
  input logic clk_gated
);

  realtime aon_edge     = 0.0;
  realtime aon_period   = 0.0;
  realtime request_fall = -1.0;
  real     worst        = 0.0;
  real     best         = 1.0e9;
  int      restarts     = 0;
  real     cycles;

  always @(posedge clk_aon) begin
    if (aon_edge > 0.0) begin
      aon_period = $realtime - aon_edge;
    end
    aon_edge = $realtime;
  end

  always @(negedge request) begin
    if (rst_aon_n && acknowledge) begin
      request_fall = $realtime;
    end
  end

  always @(posedge clk_gated) begin
    if (request_fall >= 0.0 && aon_period > 0.0) begin
      cycles       = ($realtime - request_fall) / aon_period;
      worst        = (cycles > worst) ? cycles : worst;
      best         = (cycles < best) ? cycles : best;
      restarts++;
      request_fall = -1.0;
    end
  end

  final begin
    if (restarts > 0) begin
      $display("restart %s first_edge_worst_aon_cycles %0.2f", DOMAIN, worst);
      $display("restart %s first_edge_best_aon_cycles %0.2f", DOMAIN, best);
    end
    $display("restart %s first_edge_restarts %0d", DOMAIN, restarts);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

`ifdef CPA_NETLIST
bind sky130_fd_sc_hd__sdlclkp_4 cpa_gate_probe u_gate_probe (
  .clk_in  (CLK),
  .clk_out (GCLK)
);
`else
bind cpa_clock_gate cpa_gate_probe u_gate_probe (
  .clk_in  (clk_in),
  .clk_out (clk_out)
);
`endif

bind cpa cpa_restart_probe #(.DOMAIN("core")) u_core_restart_probe (
  .clk_aon     (clk_aon),
  .rst_aon_n   (rst_aon_n),
  .request     (pm_core_stop_req),
  .acknowledge (pm_core_stop_ack),
  .clk_gated   (core_clk)
);

bind cpa cpa_restart_probe #(.DOMAIN("host")) u_host_restart_probe (
  .clk_aon     (clk_aon),
  .rst_aon_n   (rst_aon_n),
  .request     (pm_host_stop_req),
  .acknowledge (pm_host_stop_ack),
  .clk_gated   (host_clk)
);
