// ----------------------------------------------------------------------------
// cpa_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cpa_xcheck_tb;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;
  logic clk_host = 1'b0;
  logic clk_aon  = 1'b0;
  logic clk_test = 1'b0;

  always #6.25   clk_core = !clk_core;
  always #8.0    clk_adc  = !clk_adc;
  always #10.0   clk_host = !clk_host;
  always #41.667 clk_aon  = !clk_aon;
  always #20.0   clk_test = !clk_test;

  // Inputs
  logic        rst_n            = 1'b0;
  logic        pm_core_stop_req = 1'b0;
  logic        pm_host_stop_req = 1'b0;
  logic [23:0] adc_data         = 24'd0;
  logic        adc_trigger      = 1'b0;
  logic        adc_sleep        = 1'b0;
  logic [31:0] s_axis_tdata     = 32'd0;
  logic        s_axis_tvalid    = 1'b0;
  logic        s_axis_tlast     = 1'b0;
  logic        m_axis_tready    = 1'b0;

  // Outputs
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        pm_core_stop_ack;
  logic        pm_host_stop_ack;
  logic [10:0] scan_out;

  cpa dut (
    .clk_adc          (clk_adc),
    .adc_data         (adc_data),
    .adc_trigger      (adc_trigger),
    .adc_sleep        (adc_sleep),
    .clk_host         (clk_host),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .clk_core         (clk_core),
    .clk_aon          (clk_aon),
    .clk_test         (clk_test),
    .rst_core_n       (rst_n),
    .rst_adc_n        (rst_n),
    .rst_host_n       (rst_n),
    .rst_aon_n        (rst_n),
    .pm_core_stop_req (pm_core_stop_req),
    .pm_core_stop_ack (pm_core_stop_ack),
    .pm_host_stop_req (pm_host_stop_req),
    .pm_host_stop_ack (pm_host_stop_ack),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (11'd0),
    .scan_out         (scan_out)
  );

  // Control outputs, sampled on their own clocks
  int  unknown = 0;
  bit  armed   = 1'b0;

  always @(posedge clk_host) begin
    if (armed && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      unknown++;
      $display("%0t: host control output unknown: tready %b tvalid %b tlast %b",
               $time, s_axis_tready, m_axis_tvalid, m_axis_tlast);
    end
  end

  always @(posedge clk_aon) begin
    if (armed && $isunknown({pm_core_stop_ack, pm_host_stop_ack, scan_out})) begin
      unknown++;
      $display("%0t: power-manager or scan output unknown: %b %b %b",
               $time, pm_core_stop_ack, pm_host_stop_ack, scan_out);
    end
  end

  // Reset of the specified minimum length, then a short exchange
  initial begin
    repeat (5) @(posedge clk_aon);
    rst_n = 1'b1;
    repeat (3) @(posedge clk_aon);
    armed = 1'b1;

    // The sink is held off at first, so the offered beat must stay defined
    repeat (4) @(posedge clk_aon);
    m_axis_tready = 1'b1;
    repeat (2) @(posedge clk_aon);

    pm_host_stop_req = 1'b1;
    wait (pm_host_stop_ack === 1'b1);
    pm_host_stop_req = 1'b0;
    wait (pm_host_stop_ack === 1'b0);
    pm_core_stop_req = 1'b1;
    wait (pm_core_stop_ack === 1'b1);
    pm_core_stop_req = 1'b0;
    wait (pm_core_stop_ack === 1'b0);
    repeat (4) @(posedge clk_aon);

    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
