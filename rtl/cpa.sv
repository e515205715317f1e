// ----------------------------------------------------------------------------
// cpa.sv
// Chirp analyzer block top level
// ----------------------------------------------------------------------------

module cpa
  import cpa_pkg::*;
(
  input  logic        clk_adc,
  input  logic [23:0] adc_data,
  input  logic        adc_trigger,
  input  logic        adc_sleep,

  input  logic        clk_host,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        clk_core,
  input  logic        clk_aon,
  input  logic        clk_test,

  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_host_n,
  input  logic        rst_aon_n,

  input  logic        pm_core_stop_req,
  output logic        pm_core_stop_ack,
  input  logic        pm_host_stop_req,
  output logic        pm_host_stop_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 11'd0;

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic core_root_clk;
  logic core_clk;
  logic adc_clk;
  logic host_root_clk;
  logic host_clk;
  logic aon_clk;

  logic core_gate_enable;
  logic core_gate_echo;
  logic host_gate_enable;
  logic host_gate_echo;
  logic core_gate_rst_n;
  logic host_gate_rst_n;

  cpa_clock_mux u_core_mux (
    .clk_func (clk_core),
    .clk_test (clk_test),
    .select   (test_mode),
    .clk_out  (core_root_clk)
  );

  cpa_clock_mux u_adc_mux (
    .clk_func (clk_adc),
    .clk_test (clk_test),
    .select   (test_mode),
    .clk_out  (adc_clk)
  );

  cpa_clock_mux u_host_mux (
    .clk_func (clk_host),
    .clk_test (clk_test),
    .select   (test_mode),
    .clk_out  (host_root_clk)
  );

  cpa_clock_mux u_aon_mux (
    .clk_func (clk_aon),
    .clk_test (clk_test),
    .select   (test_mode),
    .clk_out  (aon_clk)
  );

  // The gate enables belong to the always-on domain, so their synchronizers
  // are cleared by rst_aon_n and not by the domain's own reset. A core or host
  // reset during a stop then leaves the root gate closed.
  cpa_reset_sync u_core_gate_reset_sync (
    .clk       (core_root_clk),
    .rst_in_n  (rst_aon_n),
    .test_mode (test_mode),
    .rst_out_n (core_gate_rst_n)
  );

  cpa_sync #(.RESET_VALUE(1)) u_core_gate_sync (
    .clk   (core_root_clk),
    .rst_n (core_gate_rst_n),
    .d     (core_gate_enable),
    .q     (core_gate_echo)
  );

  cpa_clock_gate u_core_root_gate (
    .clk_in      (core_root_clk),
    .enable      (core_gate_echo),
    .test_enable (test_mode),
    .clk_out     (core_clk)
  );

  cpa_reset_sync u_host_gate_reset_sync (
    .clk       (host_root_clk),
    .rst_in_n  (rst_aon_n),
    .test_mode (test_mode),
    .rst_out_n (host_gate_rst_n)
  );

  cpa_sync #(.RESET_VALUE(1)) u_host_gate_sync (
    .clk   (host_root_clk),
    .rst_n (host_gate_rst_n),
    .d     (host_gate_enable),
    .q     (host_gate_echo)
  );

  cpa_clock_gate u_host_root_gate (
    .clk_in      (host_root_clk),
    .enable      (host_gate_echo),
    .test_enable (test_mode),
    .clk_out     (host_clk)
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic adc_rst_n;
  logic host_rst_n;
  logic aon_rst_n;

  cpa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cpa_reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  cpa_reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  cpa_reset_sync u_aon_reset_sync (
    .clk       (aon_clk),
    .rst_in_n  (rst_aon_n),
    .test_mode (test_mode),
    .rst_out_n (aon_rst_n)
  );

  // FIFO halves, cleared only while both sides are in reset
  logic adc_core_clear_n;
  logic host_core_clear_n;
  logic adc_fifo_wr_rst_n;
  logic adc_fifo_rd_rst_n;
  logic input_fifo_wr_rst_n;
  logic input_fifo_rd_rst_n;
  logic output_fifo_wr_rst_n;
  logic output_fifo_rd_rst_n;

  cpa_fifo_clear u_adc_core_clear (
    .clk       (core_root_clk),
    .rst_a_n   (rst_adc_n),
    .rst_b_n   (rst_core_n),
    .test_mode (test_mode),
    .clear_n   (adc_core_clear_n)
  );

  cpa_fifo_clear u_host_core_clear (
    .clk       (core_root_clk),
    .rst_a_n   (rst_host_n),
    .rst_b_n   (rst_core_n),
    .test_mode (test_mode),
    .clear_n   (host_core_clear_n)
  );

  cpa_reset_sync u_adc_fifo_wr_reset_sync (
    .clk       (adc_clk),
    .rst_in_n  (adc_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (adc_fifo_wr_rst_n)
  );

  cpa_reset_sync u_adc_fifo_rd_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (adc_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (adc_fifo_rd_rst_n)
  );

  cpa_reset_sync u_input_fifo_wr_reset_sync (
    .clk       (host_clk),
    .rst_in_n  (host_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (input_fifo_wr_rst_n)
  );

  cpa_reset_sync u_input_fifo_rd_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (host_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (input_fifo_rd_rst_n)
  );

  cpa_reset_sync u_output_fifo_wr_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (host_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (output_fifo_wr_rst_n)
  );

  cpa_reset_sync u_output_fifo_rd_reset_sync (
    .clk       (host_clk),
    .rst_in_n  (host_core_clear_n),
    .test_mode (test_mode),
    .rst_out_n (output_fifo_rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // Power sequencer
  // --------------------------------------------------------------------------

  logic core_drained;
  logic adc_paused;
  logic host_drained;
  logic core_drain_req;
  logic adc_pause_req;
  logic host_drain_req;

  cpa_power_sequencer u_power_sequencer (
    .clk              (aon_clk),
    .rst_n            (aon_rst_n),
    .pm_core_stop_req (pm_core_stop_req),
    .pm_core_stop_ack (pm_core_stop_ack),
    .pm_host_stop_req (pm_host_stop_req),
    .pm_host_stop_ack (pm_host_stop_ack),
    .core_drained     (core_drained),
    .adc_paused       (adc_paused),
    .core_gate_echo   (core_gate_echo),
    .host_drained     (host_drained),
    .host_gate_echo   (host_gate_echo),
    .core_drain_req   (core_drain_req),
    .adc_pause_req    (adc_pause_req),
    .core_gate_enable (core_gate_enable),
    .host_drain_req   (host_drain_req),
    .host_gate_enable (host_gate_enable)
  );

  // --------------------------------------------------------------------------
  // ADC capture and crossing
  // --------------------------------------------------------------------------

  logic        adc_fifo_wr_en;
  logic [26:0] adc_fifo_wr_data;
  logic        adc_fifo_full;
  logic        adc_fifo_pop;
  logic [26:0] adc_fifo_word;
  logic        adc_fifo_empty;
  logic        adc_fifo_paused;

  cpa_adc_capture u_adc_capture (
    .clk          (adc_clk),
    .rst_n        (adc_rst_n),
    .word_rst_n   (adc_fifo_wr_rst_n),
    .adc_data     (adc_data),
    .adc_trigger  (adc_trigger),
    .adc_sleep    (adc_sleep),
    .pause_req    (adc_pause_req),
    .paused       (adc_paused),
    .fifo_wr_en   (adc_fifo_wr_en),
    .fifo_wr_data (adc_fifo_wr_data),
    .fifo_full    (adc_fifo_full)
  );

  // An ADC reset while the words written leave a record open closes it in
  // the FIFO with an abort word right after its last written word. Capture's
  // paused level crosses with the write pointer, so the core sees it only
  // with every word written before it.
  cpa_async_fifo #(
    .WIDTH       (27),
    .DEPTH_LOG2  (4),
    .CLOSE_CUT   (1'b1),
    .CUT_WORD    ({1'b1, 26'd0}),
    .CLOSE_FLAGS ({2'b11, 25'd0}),
    .CARRY_LEVEL (1'b1)
  ) u_adc_fifo (
    .wr_clk         (adc_clk),
    .wr_rst_n       (adc_fifo_wr_rst_n),
    .writer_rst_n   (adc_rst_n),
    .wr_en          (adc_fifo_wr_en),
    .wr_data        (adc_fifo_wr_data),
    .wr_full        (adc_fifo_full),
    .wr_full_staged (),
    .wr_level       (adc_paused),
    .rd_clk         (core_clk),
    .rd_rst_n       (adc_fifo_rd_rst_n),
    .reader_rst_n   (1'b1),
    .rd_en          (adc_fifo_pop),
    .rd_take        (1'b0),
    .rd_data        (adc_fifo_word),
    .rd_empty       (adc_fifo_empty),
    .rd_level       (adc_fifo_paused)
  );

  // --------------------------------------------------------------------------
  // Host ports and crossings
  // --------------------------------------------------------------------------

  logic        host_drain_sync;
  logic        input_fifo_wr_en;
  logic [33:0] input_fifo_wr_data;
  logic        input_fifo_full;
  logic        input_fifo_pop;
  logic [33:0] input_fifo_word;
  logic        input_fifo_empty;
  logic        host_rx_stopped;

  logic        output_fifo_wr_en;
  logic [33:0] output_fifo_wr_data;
  logic        output_fifo_full;
  logic        output_fifo_pop;
  logic        output_fifo_take;
  logic [33:0] output_fifo_word;
  logic        output_fifo_empty;
  logic        host_tx_idle;

  cpa_sync u_host_drain_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (host_drain_req),
    .q     (host_drain_sync)
  );

  cpa_host_rx u_host_rx (
    .clk           (host_clk),
    .rst_n         (host_rst_n),
    .word_rst_n    (input_fifo_wr_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .drain_req     (host_drain_sync),
    .fifo_wr_en    (input_fifo_wr_en),
    .fifo_wr_data  (input_fifo_wr_data),
    .fifo_full     (input_fifo_full),
    .stopped       (host_rx_stopped)
  );

  cpa_async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) u_input_fifo (
    .wr_clk         (host_clk),
    .wr_rst_n       (input_fifo_wr_rst_n),
    .writer_rst_n   (1'b1),
    .wr_en          (input_fifo_wr_en),
    .wr_data        (input_fifo_wr_data),
    .wr_full        (input_fifo_full),
    .wr_full_staged (),
    .wr_level       (1'b0),
    .rd_clk         (core_clk),
    .rd_rst_n       (input_fifo_rd_rst_n),
    .reader_rst_n   (1'b1),
    .rd_en          (input_fifo_pop),
    .rd_take        (1'b0),
    .rd_data        (input_fifo_word),
    .rd_empty       (input_fifo_empty),
    .rd_level       ()
  );

  // A core reset inside an output packet closes it in the FIFO with the core
  // reset abort word, and a host reset offers again a word not yet taken.
  cpa_async_fifo #(
    .WIDTH         (34),
    .DEPTH_LOG2    (5),
    .CLOSE_CUT     (1'b1),
    .CUT_WORD      ({1'b1, 1'b0, ABORT_CORE_RESET}),
    .KEEP_UNTAKEN  (1'b1),
    .STAGED_WRITER (1'b1)
  ) u_output_fifo (
    .wr_clk         (core_clk),
    .wr_rst_n       (output_fifo_wr_rst_n),
    .writer_rst_n   (core_rst_n),
    .wr_en          (output_fifo_wr_en),
    .wr_data        (output_fifo_wr_data),
    .wr_full        (),
    .wr_full_staged (output_fifo_full),
    .wr_level       (1'b0),
    .rd_clk         (host_clk),
    .rd_rst_n       (output_fifo_rd_rst_n),
    .reader_rst_n   (host_rst_n),
    .rd_en          (output_fifo_pop),
    .rd_take        (output_fifo_take),
    .rd_data        (output_fifo_word),
    .rd_empty       (output_fifo_empty),
    .rd_level       ()
  );

  cpa_host_tx u_host_tx (
    .clk             (host_clk),
    .rst_n           (host_rst_n),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .drain_req       (host_drain_sync),
    .fifo_rd_en      (output_fifo_pop),
    .fifo_take       (output_fifo_take),
    .fifo_rd_data    (output_fifo_word),
    .fifo_empty      (output_fifo_empty),
    .idle            (host_tx_idle)
  );

  // Host drained, registered ahead of its synchronizer
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_drained <= 1'b0;
    end else begin
      host_drained <= host_drain_sync && host_rx_stopped && host_tx_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic                    quiet;
  logic                    packet_waiting;
  logic                    cfg_run;
  logic [3:0]              cfg_avg_exp;
  logic [15:0]             cfg_axis_scale;
  logic [31:0]             cfg_grid_start;
  logic [15:0]             cfg_grid_step;
  logic [7:0]              cfg_record_every;
  logic [BASIS_MACROS-1:0] basis_we;
  logic [7:0]              basis_wr_addr;
  logic [31:0]             basis_wdata;
  logic                    basis_wmask_hi;
  logic                    pkt_error;

  cpa_config u_config (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .pkt_empty        (input_fifo_empty),
    .pkt_word         (input_fifo_word),
    .pkt_pop          (input_fifo_pop),
    .quiet            (quiet),
    .packet_waiting   (packet_waiting),
    .cfg_run          (cfg_run),
    .cfg_avg_exp      (cfg_avg_exp),
    .cfg_axis_scale   (cfg_axis_scale),
    .cfg_grid_start   (cfg_grid_start),
    .cfg_grid_step    (cfg_grid_step),
    .cfg_record_every (cfg_record_every),
    .basis_we         (basis_we),
    .basis_wr_addr    (basis_wr_addr),
    .basis_wdata      (basis_wdata),
    .basis_wmask_hi   (basis_wmask_hi),
    .pkt_error        (pkt_error)
  );

  // --------------------------------------------------------------------------
  // Averager
  // --------------------------------------------------------------------------

  logic             averager_active;
  logic             record_open;
  logic [1:0]       bank_rd_en;
  logic [8:0]       bank_rd_addr;
  logic [1:0]       bank_wr_en;
  logic [8:0]       bank_wr_addr;
  logic [31:0]      et_wdata;
  logic [31:0]      gas_wdata;
  logic [1:0][31:0] et_rdata0;
  logic [1:0][31:0] et_rdata1;
  logic [1:0][31:0] gas_rdata0;
  logic [1:0][31:0] gas_rdata1;

  logic             et_valid;
  logic [8:0]       et_index;
  logic [23:0]      et_sum;
  logic             et_bank;
  logic             et_start;
  logic             et_abort;

  // The completion pulse has no consumer at this level
  /* verilator lint_off UNUSEDSIGNAL */
  logic             avg_done;
  logic             avg_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             walk_done;
  logic             walk_bank;
  logic             readout_done;
  logic             readout_bank;
  logic [1:0][11:0] bank_seq;
  logic [1:0][7:0]  bank_skipped;
  logic [1:0][7:0]  bank_aborted;
  logic [1:0]       bank_readout;

  cpa_averager u_averager (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .adc_empty        (adc_fifo_empty),
    .adc_word         (adc_fifo_word),
    .adc_pop          (adc_fifo_pop),
    .cfg_run          (cfg_run),
    .cfg_avg_exp      (cfg_avg_exp),
    .cfg_record_every (cfg_record_every),
    .packet_waiting   (packet_waiting),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .et_rdata1        (et_rdata1),
    .gas_rdata1       (gas_rdata1),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .et_wdata         (et_wdata),
    .gas_wdata        (gas_wdata),
    .et_valid         (et_valid),
    .et_index         (et_index),
    .et_sum           (et_sum),
    .et_bank          (et_bank),
    .et_start         (et_start),
    .et_abort         (et_abort),
    .avg_done         (avg_done),
    .avg_bank         (avg_bank),
    .walk_done        (walk_done),
    .walk_bank        (walk_bank),
    .readout_done     (readout_done),
    .readout_bank     (readout_bank),
    .bank_seq         (bank_seq),
    .bank_skipped     (bank_skipped),
    .bank_aborted     (bank_aborted),
    .bank_readout     (bank_readout),
    .active           (averager_active),
    .record_open      (record_open)
  );

  // Core drained, registered ahead of its synchronizer. Capture's paused
  // level comes through the ADC FIFO, so the FIFO reads empty only after
  // every word written before capture paused.
  logic core_drain_sync;

  cpa_sync u_core_drain_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_drain_req),
    .q     (core_drain_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_drained <= 1'b0;
    end else begin
      core_drained <= core_drain_sync && adc_fifo_paused && adc_fifo_empty && !record_open;
    end
  end

  // --------------------------------------------------------------------------
  // Phase chain
  // --------------------------------------------------------------------------

  logic [1:0]       axis_we;
  logic [8:0]       axis_addr;
  logic [31:0]      axis_wdata;
  logic             axis_done;
  logic             axis_bank;
  logic             phase_busy;

  cpa_phase_chain u_phase_chain (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_avg_exp    (cfg_avg_exp),
    .cfg_axis_scale (cfg_axis_scale),
    .et_valid       (et_valid),
    .et_index       (et_index),
    .et_sum         (et_sum),
    .et_bank        (et_bank),
    .et_start       (et_start),
    .et_abort       (et_abort),
    .axis_we        (axis_we),
    .axis_addr      (axis_addr),
    .axis_wdata     (axis_wdata),
    .axis_done      (axis_done),
    .axis_bank      (axis_bank),
    .busy           (phase_busy)
  );

  // --------------------------------------------------------------------------
  // Resampler and line fit
  // --------------------------------------------------------------------------

  logic [1:0]       ax_rd_en;
  logic [8:0]       ax_addr0;
  logic [8:0]       ax_addr1;
  logic [1:0][31:0] ax_rdata0;
  logic [1:0][31:0] ax_rdata1;
  logic [1:0]       gas_rd_en;
  logic [8:0]       gas_addr0;
  logic [8:0]       gas_addr1;
  logic             grid_valid;
  logic [7:0]       grid_index;
  logic [23:0]      grid_value;
  logic             grid_last;
  logic             grid_bank;
  logic             clamp_low;
  logic             clamp_high;
  logic             resampler_busy;
  logic             result_pending;
  logic             stage2_hold;

  cpa_resampler u_resampler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_grid_start  (cfg_grid_start),
    .cfg_grid_step   (cfg_grid_step),
    .axis_done       (axis_done),
    .start_hold      (stage2_hold),
    .axis_bank       (axis_bank),
    .ax_rd_en        (ax_rd_en),
    .ax_addr0        (ax_addr0),
    .ax_addr1        (ax_addr1),
    .ax_rdata0       (ax_rdata0),
    .ax_rdata1       (ax_rdata1),
    .gas_rd_en       (gas_rd_en),
    .gas_addr0       (gas_addr0),
    .gas_addr1       (gas_addr1),
    .gas_rdata0      (gas_rdata0),
    .gas_rdata1      (gas_rdata1),
    .grid_valid      (grid_valid),
    .grid_index      (grid_index),
    .grid_value      (grid_value),
    .grid_last       (grid_last),
    .grid_bank       (grid_bank),
    .clamp_low       (clamp_low),
    .clamp_high      (clamp_high),
    .walk_done       (walk_done),
    .walk_bank       (walk_bank),
    .busy            (resampler_busy)
  );

  logic                              basis_rd_en;
  logic [7:0]                        basis_rd_addr;
  logic [BASIS_MACROS-1:0][31:0]     basis_rdata;
  logic                              fit_valid;
  logic                              fit_bank;
  logic [FIT_TERMS-1:0][31:0]        fit_result;
  logic                              fit_clamp_low;
  logic                              fit_clamp_high;
  logic                              fit_busy;

  cpa_line_fit u_line_fit (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .grid_valid     (grid_valid),
    .grid_index     (grid_index),
    .grid_value     (grid_value),
    .grid_last      (grid_last),
    .grid_bank      (grid_bank),
    .clamp_low      (clamp_low),
    .clamp_high     (clamp_high),
    .basis_rd_en    (basis_rd_en),
    .basis_rd_addr  (basis_rd_addr),
    .basis_rdata    (basis_rdata),
    .fit_valid      (fit_valid),
    .fit_bank       (fit_bank),
    .fit_result     (fit_result),
    .fit_clamp_low  (fit_clamp_low),
    .fit_clamp_high (fit_clamp_high),
    .busy           (fit_busy)
  );

  // --------------------------------------------------------------------------
  // Result packer
  // --------------------------------------------------------------------------

  logic [1:0] ro_rd_en;
  logic [8:0] ro_rd_addr;
  logic       packer_busy;

  cpa_result_packer u_result_packer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fit_valid      (fit_valid),
    .fit_bank       (fit_bank),
    .fit_result     (fit_result),
    .fit_clamp_low  (fit_clamp_low),
    .fit_clamp_high (fit_clamp_high),
    .pkt_error      (pkt_error),
    .bank_seq       (bank_seq),
    .bank_skipped   (bank_skipped),
    .bank_aborted   (bank_aborted),
    .bank_readout   (bank_readout),
    .ro_rd_en       (ro_rd_en),
    .ro_rd_addr     (ro_rd_addr),
    .ro_et_rdata0   (et_rdata0),
    .ro_gas_rdata0  (gas_rdata0),
    .ofifo_wr       (output_fifo_wr_en),
    .ofifo_data     (output_fifo_wr_data),
    .ofifo_full     (output_fifo_full),
    .result_pending (result_pending),
    .readout_done   (readout_done),
    .readout_bank   (readout_bank),
    .busy           (packer_busy)
  );

  // Stage 2 holds its next record until the fit and its result are clear. A
  // pair is released once its walk has read it (and its readout is done),
  // so a stalled host stops new averages instead of losing results.
  assign stage2_hold = fit_busy | fit_valid | result_pending;

  assign quiet = !averager_active && !phase_busy && !resampler_busy && !fit_busy && !packer_busy;

  // --------------------------------------------------------------------------
  // Bank, axis map and basis memories
  // --------------------------------------------------------------------------

  // Port owners never overlap under the pair hold rules, so each port takes
  // the OR of its owners' enables, addresses and data, each masked by its own
  // enable.
  logic [1:0]      et_en0;
  logic [1:0][8:0] et_addr0;
  logic [1:0]      gas_en0;
  logic [1:0][8:0] gas_port0_addr;
  logic [1:0]      gas_en1;
  logic [1:0][8:0] gas_port1_addr;
  logic [1:0]      axis_en0;
  logic [1:0][8:0] axis_port0_addr;

  for (genvar b = 0; b < 2; b++) begin : g_pair_port
    assign et_en0[b]   = bank_wr_en[b] | ro_rd_en[b];
    assign et_addr0[b] = ({9{bank_wr_en[b]}} & bank_wr_addr)
                       | ({9{ro_rd_en[b]}} & ro_rd_addr);

    assign gas_en0[b]        = bank_wr_en[b] | gas_rd_en[b] | ro_rd_en[b];
    assign gas_port0_addr[b] = ({9{bank_wr_en[b]}} & bank_wr_addr)
                             | ({9{gas_rd_en[b]}} & gas_addr0)
                             | ({9{ro_rd_en[b]}} & ro_rd_addr);
    assign gas_en1[b]        = bank_rd_en[b] | gas_rd_en[b];
    assign gas_port1_addr[b] = ({9{bank_rd_en[b]}} & bank_rd_addr)
                             | ({9{gas_rd_en[b]}} & gas_addr1);

    assign axis_en0[b]        = axis_we[b] | ax_rd_en[b];
    assign axis_port0_addr[b] = ({9{axis_we[b]}} & axis_addr)
                              | ({9{ax_rd_en[b]}} & ax_addr0);
  end

  cpa_sram_512x32 u_bank_etalon_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (et_en0[0]),
    .we0         (bank_wr_en[0]),
    .addr0       (et_addr0[0]),
    .wdata0      (et_wdata),
    .rdata0      (et_rdata0[0]),
    .en1         (bank_rd_en[0]),
    .addr1       (bank_rd_addr),
    .rdata1      (et_rdata1[0])
  );

  cpa_sram_512x32 u_bank_etalon_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (et_en0[1]),
    .we0         (bank_wr_en[1]),
    .addr0       (et_addr0[1]),
    .wdata0      (et_wdata),
    .rdata0      (et_rdata0[1]),
    .en1         (bank_rd_en[1]),
    .addr1       (bank_rd_addr),
    .rdata1      (et_rdata1[1])
  );

  cpa_sram_512x32 u_bank_gas_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (gas_en0[0]),
    .we0         (bank_wr_en[0]),
    .addr0       (gas_port0_addr[0]),
    .wdata0      (gas_wdata),
    .rdata0      (gas_rdata0[0]),
    .en1         (gas_en1[0]),
    .addr1       (gas_port1_addr[0]),
    .rdata1      (gas_rdata1[0])
  );

  cpa_sram_512x32 u_bank_gas_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (gas_en0[1]),
    .we0         (bank_wr_en[1]),
    .addr0       (gas_port0_addr[1]),
    .wdata0      (gas_wdata),
    .rdata0      (gas_rdata0[1]),
    .en1         (gas_en1[1]),
    .addr1       (gas_port1_addr[1]),
    .rdata1      (gas_rdata1[1])
  );

  cpa_sram_512x32 u_axis_map_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (axis_en0[0]),
    .we0         (axis_we[0]),
    .addr0       (axis_port0_addr[0]),
    .wdata0      (axis_wdata),
    .rdata0      (ax_rdata0[0]),
    .en1         (ax_rd_en[0]),
    .addr1       (ax_addr1),
    .rdata1      (ax_rdata1[0])
  );

  cpa_sram_512x32 u_axis_map_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (axis_en0[1]),
    .we0         (axis_we[1]),
    .addr0       (axis_port0_addr[1]),
    .wdata0      (axis_wdata),
    .rdata0      (ax_rdata0[1]),
    .en1         (ax_rd_en[1]),
    .addr1       (ax_addr1),
    .rdata1      (ax_rdata1[1])
  );

  // Basis writes land in one half of the word
  logic [3:0]                   basis_write_mask;
  logic [BASIS_MACROS-1:0]      basis_en0;
  logic [BASIS_MACROS-1:0][7:0] basis_addr0;
  logic [BASIS_MACROS-1:0][3:0] basis_wmask0;

  assign basis_write_mask = basis_wmask_hi ? 4'b1100 : 4'b0011;

  for (genvar m = 0; m < BASIS_MACROS; m++) begin : g_basis_port
    assign basis_en0[m]    = basis_we[m] | basis_rd_en;
    assign basis_addr0[m]  = ({8{basis_we[m]}} & basis_wr_addr)
                           | ({8{basis_rd_en}} & basis_rd_addr);
    assign basis_wmask0[m] = {4{basis_we[m]}} & basis_write_mask;
  end

  cpa_sram_256x32 u_basis_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (basis_en0[0]),
    .we0         (basis_we[0]),
    .wmask0      (basis_wmask0[0]),
    .addr0       (basis_addr0[0]),
    .wdata0      (basis_wdata),
    .rdata0      (basis_rdata[0])
  );

  cpa_sram_256x32 u_basis_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .en0         (basis_en0[1]),
    .we0         (basis_we[1]),
    .wmask0      (basis_wmask0[1]),
    .addr0       (basis_addr0[1]),
    .wdata0      (basis_wdata),
    .rdata0      (basis_rdata[1])
  );

  // Five or six fit terms need a third macro, found by the flow in the
  // g_basis_2 scope.
  if (BASIS_MACROS > 2) begin : g_basis_2
    cpa_sram_256x32 u_basis_2 (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .en0         (basis_en0[2]),
      .we0         (basis_we[2]),
      .wmask0      (basis_wmask0[2]),
      .addr0       (basis_addr0[2]),
      .wdata0      (basis_wdata),
      .rdata0      (basis_rdata[2])
    );
  end

endmodule
