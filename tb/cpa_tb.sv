// ----------------------------------------------------------------------------
// cpa_tb.sv
// Self-checking testbench of the chirp analyzer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cpa_tb;

  // ==========================================================================
  // Interface codes
  // ==========================================================================

  // Taken from the Bergamot-CPA Interface, not from the RTL package, so that
  // a wrong code in the package shows at the ports. K is 3 in this design
  // (introduction), the register addresses are those of section 3 and the
  // packet codes those of sections 5.1 to 5.4.
  localparam int FIT_TERMS = 3;

  localparam logic [7:0] REG_RUN          = 8'h00;
  localparam logic [7:0] REG_RECORD_EVERY = 8'h05;

  localparam logic [3:0] PKT_NULL   = 4'h0;
  localparam logic [3:0] PKT_CONFIG = 4'h1;
  localparam logic [3:0] PKT_BASIS  = 4'h2;

  localparam logic [3:0] OUT_RESULT = 4'hA;
  localparam logic [3:0] OUT_RECORD = 4'hB;

  localparam logic [31:0] ABORT_CORE_RESET = 32'hF000_0001;
  localparam logic [31:0] ABORT_HOST_RESET = 32'hF000_0002;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 12.5;
  real adc_period  = 16.0;
  real host_period = 20.0;
  real aon_period  = 83.333;
  real test_period = 40.0;

  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;
  logic clk_host = 1'b0;
  logic clk_aon  = 1'b0;
  logic clk_test = 1'b0;

  bit clocks_on    = 1'b0;
  bit adc_clock_on = 1'b1;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The ADC clock stops low, after a whole high phase. Edges are placed
  // from their running total, so that a period finer than the time
  // precision does not drift.
  initial begin
    realtime adc_edge;
    wait (clocks_on);
    adc_edge = $realtime;
    forever begin
      adc_edge += adc_period / 2.0;
      #(adc_edge - $realtime);
      if (adc_clock_on || clk_adc) begin
        clk_adc = ~clk_adc;
      end
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(host_period / 2.0);
      clk_host = ~clk_host;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(aon_period / 2.0);
      clk_aon = ~clk_aon;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(test_period / 2.0);
      clk_test = ~clk_test;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [23:0] adc_data         = 24'd0;
  logic        adc_trigger      = 1'b0;
  logic        adc_sleep        = 1'b0;
  logic [31:0] s_axis_tdata     = 32'd0;
  logic        s_axis_tvalid    = 1'b0;
  logic        s_axis_tlast     = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready    = 1'b0;
  logic        rst_core_n       = 1'b0;
  logic        rst_adc_n        = 1'b0;
  logic        rst_host_n       = 1'b0;
  logic        rst_aon_n        = 1'b0;
  logic        pm_core_stop_req = 1'b0;
  logic        pm_core_stop_ack;
  logic        pm_host_stop_req = 1'b0;
  logic        pm_host_stop_ack;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic [10:0] scan_in          = 11'd0;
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
    .rst_core_n       (rst_core_n),
    .rst_adc_n        (rst_adc_n),
    .rst_host_n       (rst_host_n),
    .rst_aon_n        (rst_aon_n),
    .pm_core_stop_req (pm_core_stop_req),
    .pm_core_stop_ack (pm_core_stop_ack),
    .pm_host_stop_req (pm_host_stop_req),
    .pm_host_stop_ack (pm_host_stop_ack),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  localparam int RECORD_LENGTH = 512;
  localparam int MAX_ERRORS    = 20;

  // Judging modes: ordered runs compare every packet in order, tracked runs
  // (resets, stops, wake) match each result to the records that were driven.
  string test_name   = "workload";
  string case_name   = "";
  string case_root   = "tests/cases";
  int    seed        = 1;
  bit    tracked     = 1'b0;
  int    sink_stall  = 0;
  int    source_gap  = 0;
  int    error_count = 0;
  bit    verbose     = 1'b0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (expect_host_abort && monitor_on) begin
      fail("no 0xF0000002 after the last host reset");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (error_count >= MAX_ERRORS);
    $display("too many errors, run stopped");
    finish_run();
  end

  realtime deadline = 10.0e6;

  initial begin
    wait (clocks_on);
    while ($realtime < deadline) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: run %s passed its deadline of %0.0f ns", test_name, deadline));
    finish_run();
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [23:0] record_words[$];
  logic [32:0] packet_words[$];
  logic [32:0] expected_words[$];
  int          params[$];

  int record_count    = 0;
  int trigger_spacing = 625;
  int terms           = FIT_TERMS;
  int early_words     = 0;
  int split_record    = -1;

  // Expected packets, as start indices into expected_words
  int expected_result_start[$];
  int expected_record_start[$];

  // Configuration that the initial packets set
  int avg_exp      = 0;
  int avg_count    = 1;
  int record_every = 0;
  int config_start[$];

  function automatic bit read_hex(string path, output logic [35:0] values[$]);
    int    fd;
    string line;
    int    cut;
    logic [35:0] value;
    values = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      cut = -1;
      for (int i = 0; i + 1 < line.len(); i++) begin
        if (line[i] == "/" && line[i + 1] == "/") begin
          cut = i;
          break;
        end
      end
      if (cut == 0) begin
        continue;
      end
      if (cut > 0) begin
        line = line.substr(0, cut - 1);
      end
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string       folder;
    logic [35:0] values[$];
    int          start;
    int          kind;

    folder = {case_root, "/", case_name, "/"};

    if (!read_hex({folder, "params.hex"}, values)) begin
      fail({"cannot read ", folder, "params.hex"});
      finish_run();
    end
    foreach (values[i]) begin
      params.push_back(int'(values[i][31:0]));
    end
    if (params.size() < 4) begin
      fail("params.hex has fewer than 4 lines");
      finish_run();
    end
    if (params.size() < 11) begin
      fail("params.hex has fewer than 11 lines");
      finish_run();
    end
    record_count    = params[0];
    trigger_spacing = params[1];
    terms           = params[3];
    early_words     = params[5];
    if (params[5] < params[4]) begin
      split_record = params[6] - 1;
    end
    avg_exp      = params[7];
    record_every = params[8];

    if (!read_hex({folder, "records.hex"}, values)) begin
      fail({"cannot read ", folder, "records.hex"});
      finish_run();
    end
    foreach (values[i]) begin
      record_words.push_back(values[i][23:0]);
    end

    if (!read_hex({folder, "packets.hex"}, values)) begin
      fail({"cannot read ", folder, "packets.hex"});
      finish_run();
    end
    foreach (values[i]) begin
      packet_words.push_back(values[i][32:0]);
    end

    if (!read_hex({folder, "expected.hex"}, values)) begin
      fail({"cannot read ", folder, "expected.hex"});
      finish_run();
    end
    foreach (values[i]) begin
      expected_words.push_back(values[i][32:0]);
    end

    // Consistency of the case
    if (terms != FIT_TERMS) begin
      fail($sformatf("case has K = %0d, the interface gives %0d", terms, FIT_TERMS));
    end
    if (record_words.size() != record_count * RECORD_LENGTH) begin
      fail($sformatf("records.hex has %0d words for %0d records", record_words.size(), record_count));
    end
    if (expected_words.size() != params[2]) begin
      fail($sformatf("expected.hex has %0d words, params say %0d", expected_words.size(), params[2]));
    end
    if (packet_words.size() != params[4] || early_words > packet_words.size()) begin
      fail($sformatf("packets.hex has %0d words, params say %0d of which %0d first",
                     packet_words.size(), params[4], early_words));
    end
    if (packet_words.size() > 0 && !packet_words[packet_words.size() - 1][32]) begin
      fail("packets.hex ends inside a packet");
    end

    // Expected packets by kind
    start = 0;
    foreach (expected_words[i]) begin
      if (expected_words[i][32]) begin
        kind = int'(expected_words[start][31:28]);
        if (kind == int'(OUT_RESULT) && i - start + 1 == terms + 2) begin
          expected_result_start.push_back(start);
        end
        else if (kind == int'(OUT_RECORD) && i - start + 1 == 17) begin
          expected_record_start.push_back(start);
        end
        else begin
          fail($sformatf("expected.hex: packet at line %0d is malformed", start + 1));
        end
        start = i + 1;
      end
    end

    // Configuration set before the first trigger
    start = 0;
    for (int i = 0; i < early_words; i++) begin
      if (packet_words[i][32]) begin
        if (packet_words[start][31:28] == PKT_CONFIG && i - start == 1) begin
          config_start.push_back(start);
        end
        start = i + 1;
      end
    end
    if (avg_exp > 12) begin
      avg_exp = 12;
    end
    avg_count = 1 << avg_exp;
    if (expected_result_start.size() != params[9] || expected_record_start.size() != params[10]) begin
      fail($sformatf("expected.hex has %0d results and %0d record packets, params say %0d and %0d",
                     expected_result_start.size(), expected_record_start.size(), params[9], params[10]));
    end

    $display("case %s: %0d records, spacing %0d, N %0d, record every %0d, %0d results, %0d record packets",
             case_name, record_count, trigger_spacing, avg_count, record_every,
             expected_result_start.size(), expected_record_start.size());
  endtask

  function automatic logic [31:0] expected_result_word(int result, int word);
    return expected_words[expected_result_start[result] + word][31:0];
  endfunction

  // ==========================================================================
  // Resets and power manager
  // ==========================================================================

  localparam int RESET_CORE = 1;
  localparam int RESET_ADC  = 2;
  localparam int RESET_HOST = 4;
  localparam int RESET_AON  = 8;

  int      core_resets     = 0;
  int      core_resets_pending = 0;
  bit      core_reset_seen = 1'b0;
  bit      host_reset_seen = 1'b0;
  realtime reset_assert_time  = 0.0;
  realtime reset_release_time = 0.0;
  realtime last_io_reset      = -1.0e9;
  realtime last_error_sent    = -1.0e9;
  bit      clean_status_due   = 1'b0;

  // The power manager must lower both requests before it releases rst_aon_n
  always @(posedge rst_aon_n) begin
    if (pm_core_stop_req || pm_host_stop_req) begin
      fail("rst_aon_n released with a stop request still high");
    end
  end

  function automatic string reset_names(int mask);
    string text = "";
    if (mask & RESET_CORE) text = {text, " rst_core_n"};
    if (mask & RESET_ADC)  text = {text, " rst_adc_n"};
    if (mask & RESET_HOST) text = {text, " rst_host_n"};
    if (mask & RESET_AON)  text = {text, " rst_aon_n"};
    return text;
  endfunction

  // Every reset is held exactly the minimum length of four clk_aon cycles,
  // unless an event asks for a longer one
  task automatic reset_pulse(int mask);
    reset_pulse_for(mask, 4.0 * aon_period);
  endtask

  task automatic reset_pulse_for(int mask, realtime length);
    reset_assert_time = $realtime;
    if (mask & RESET_CORE) begin
      rst_core_n = 1'b0;
      core_resets++;
      core_resets_pending++;
      core_reset_seen = 1'b1;
    end
    if (mask & RESET_ADC) begin
      rst_adc_n = 1'b0;
    end
    if (mask & RESET_HOST) begin
      rst_host_n = 1'b0;
      host_reset_seen = 1'b1;
    end
    if (mask & RESET_AON) begin
      rst_aon_n = 1'b0;
    end
    if (mask & (RESET_CORE | RESET_HOST)) begin
      last_io_reset = reset_assert_time;
    end
    excuse_from(reset_assert_time, mask);
    #(length);
    if (mask & RESET_AON) begin
      pm_core_stop_req = 1'b0;
      pm_host_stop_req = 1'b0;
    end
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    rst_host_n = 1'b1;
    rst_aon_n  = 1'b1;
    reset_release_time = $realtime;
  endtask

  // Four-phase stop and restart of clk_core or clk_host
  int  restart_worst[2] = '{0, 0};
  int  restart_best[2]  = '{1000, 1000};
  int  stops_done[2]    = '{0, 0};

  task automatic stop_domain(int domain, output bit stopped);
    int waited;
    @(posedge clk_aon);
    #1;
    if (domain == 0) pm_core_stop_req = 1'b1;
    else             pm_host_stop_req = 1'b1;
    waited = 0;
    stopped = 1'b0;
    while (waited < 600) begin
      @(posedge clk_aon);
      #1;
      waited++;
      if ((domain == 0 && pm_core_stop_ack) || (domain == 1 && pm_host_stop_ack)) begin
        stopped = 1'b1;
        break;
      end
    end
    if (!stopped) begin
      fail($sformatf("%s stop not acknowledged within 600 clk_aon cycles", domain == 0 ? "core" : "host"));
    end
  endtask

  task automatic restart_domain(int domain);
    int waited;
    @(posedge clk_aon);
    #1;
    if (domain == 0) pm_core_stop_req = 1'b0;
    else             pm_host_stop_req = 1'b0;
    waited = 0;
    while (1) begin
      @(posedge clk_aon);
      #1;
      waited++;
      if ((domain == 0 && !pm_core_stop_ack) || (domain == 1 && !pm_host_stop_ack)) begin
        break;
      end
      if (waited > 200) begin
        break;
      end
    end
    if (waited > restart_worst[domain]) begin
      restart_worst[domain] = waited;
    end
    if (waited > 16) begin
      fail($sformatf("%s restart acknowledged after %0d clk_aon cycles (limit 16)",
                     domain == 0 ? "core" : "host", waited));
    end

    // The acknowledge may only fall once the gate enable has come back as the
    // echo: request register, sequencer state and the two-flop echo
    // synchronizer take four clk_aon edges at least.
    if (waited < 4) begin
      fail($sformatf("%s acknowledge fell %0d clk_aon cycles after the request, before the clock could restart",
                     domain == 0 ? "core" : "host", waited));
    end
    if (waited < restart_best[domain]) begin
      restart_best[domain] = waited;
    end
    stops_done[domain]++;
  endtask

  // ==========================================================================
  // Host input stream
  // ==========================================================================

  // After every host reset the source cuts its packet in progress and offers
  // a NULL packet in the first cycle, because host_rx discards input through
  // the first tlast.
  logic [32:0] host_queue[$];
  int          host_words_sent = 0;

  initial begin
    bit handshake;
    bit after_reset;
    bit inside_packet;
    bit keep;
    bit last;
    after_reset   = 1'b1;
    inside_packet = 1'b0;
    forever begin
      @(negedge clk_host);
      handshake = s_axis_tvalid && s_axis_tready;
      @(posedge clk_host);
      handshake = handshake && rst_host_n;
      #1;
      if (!rst_host_n) begin
        s_axis_tvalid = 1'b0;
        after_reset   = 1'b1;
        continue;
      end
      if (handshake) begin
        inside_packet = !host_queue[0][32];
        void'(host_queue.pop_front());
        host_words_sent++;
      end
      keep = s_axis_tvalid && !handshake;
      if (after_reset) begin
        while (inside_packet && host_queue.size() > 0) begin
          last = host_queue[0][32];
          void'(host_queue.pop_front());
          if (last) begin
            inside_packet = 1'b0;
          end
        end
        inside_packet = 1'b0;
        host_queue.push_front({1'b1, PKT_NULL, 28'd0});
        after_reset = 1'b0;
        keep        = 1'b1;
      end
      if (host_queue.size() > 0 && (keep || $urandom_range(99) >= source_gap)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = host_queue[0][31:0];
        s_axis_tlast  = host_queue[0][32];
      end
      else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = $urandom;
        s_axis_tlast  = 1'b0;
      end
    end
  end

  task automatic send_packets(int first, int count);
    for (int i = first; i < first + count; i++) begin
      host_queue.push_back(packet_words[i]);
    end
  endtask

  task automatic send_config();
    foreach (config_start[i]) begin
      send_packets(config_start[i], 2);
    end
  endtask

  task automatic wait_input_sent(realtime limit);
    realtime start = $realtime;
    while (host_queue.size() > 0 && $realtime - start < limit) begin
      @(posedge clk_host);
    end
    if (host_queue.size() > 0) begin
      fail($sformatf("input stream stalled with %0d words left", host_queue.size()));
    end
  endtask

  // ==========================================================================
  // Host output stream
  // ==========================================================================

  bit          monitor_on        = 1'b0;
  bit          sink_hold         = 1'b0;
  bit          hold_last_beats   = 1'b0;
  bit          last_held         = 1'b0;
  bit          expect_host_abort = 1'b1;
  logic [31:0] packet[$];
  realtime     packet_offer_time = -1.0;
  int          packets_seen      = 0;
  int          result_beat       = -1;
  int          cut_packets       = 0;
  logic [31:0] record_header     = '0;

  // First word offered and not taken when rst_host_n asserted. No word of
  // that packet was transferred, so it must follow 0xF0000002 whole.
  bit          offered_due       = 1'b0;
  logic [31:0] offered_word      = '0;

  initial begin
    bit          valid;
    bit          ready;
    logic [31:0] data;
    bit          last;
    bit          pending;
    logic [31:0] pending_data;
    bit          pending_last;
    pending = 1'b0;
    forever begin
      @(negedge clk_host);
      valid = m_axis_tvalid;
      ready = m_axis_tready;
      data  = m_axis_tdata;
      last  = m_axis_tlast;

      // no transfer while the host logic is in reset or stopped
      if (monitor_on && !rst_host_n && (m_axis_tvalid || s_axis_tready)) begin
        fail($sformatf("rst_host_n low with m_axis_tvalid %0d, s_axis_tready %0d", m_axis_tvalid, s_axis_tready));
      end
      if (monitor_on && rst_aon_n && pm_host_stop_req && pm_host_stop_ack && (m_axis_tvalid || s_axis_tready)) begin
        fail($sformatf("host stopped with m_axis_tvalid %0d, s_axis_tready %0d", m_axis_tvalid, s_axis_tready));
      end
      @(posedge clk_host);
      if (monitor_on) begin
        if (!rst_host_n) begin
          if (packet.size() > 0) begin
            cut_packets++;
          end
          packet = {};
          packet_offer_time = -1.0;
          pending = 1'b0;
          expect_host_abort = 1'b1;
        end
        else begin
          if (pending) begin
            if (!valid) begin
              fail("m_axis_tvalid fell before its handshake");
            end
            else if (data !== pending_data || last !== pending_last) begin
              fail($sformatf("m_axis beat changed while stalled: %08h/%0d to %08h/%0d",
                             pending_data, pending_last, data, last));
            end
          end
          if (valid && packet.size() == 0 && packet_offer_time < 0.0) begin
            packet_offer_time = $realtime - host_period;
          end
          if (valid && $isunknown({data, last})) begin
            fail("m_axis beat has unknown bits");
          end
          if (valid && ready) begin
            packet.push_back(data);
            result_beat = (packet[0][31:28] == OUT_RESULT) ? packet.size() - 1 : -1;
            if (last) begin
              take_packet(packet_offer_time);
              packet = {};
              packet_offer_time = -1.0;
            end
          end
          pending      = valid && !ready;
          pending_data = data;
          pending_last = last;
        end
      end
      #1;
      m_axis_tready = !sink_hold && ($urandom_range(99) >= sink_stall);
      if (valid && ready && last) begin
        last_held = 1'b0;
      end
      if (hold_last_beats && m_axis_tvalid && m_axis_tlast && !last_held) begin
        m_axis_tready = 1'b0;
        last_held     = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Record source
  // ==========================================================================

  // Record log: the n-th record driven uses case record n modulo record_count
  realtime record_start[$];
  realtime record_end[$];
  bit      record_cut[$];
  bit      record_excused[$];
  int      records_driven  = 0;
  int      records_ended   = 0;

  bit      hold_triggers   = 1'b0;
  bit      trigger_held    = 1'b0;
  bit      traffic_on      = 1'b0;
  bit      adc_idle        = 1'b1;

  // Sleep request, served between records or at sample sleep_at of the next
  bit      sleep_request   = 1'b0;
  int      sleep_at        = -1;
  int      sleep_run       = 8;
  bit      wake_permit     = 1'b0;
  int      wake_sleep_edge = 0;
  int      wake_triggers   = 0;
  bit      sleep_done      = 1'b0;
  bit      adc_asleep      = 1'b0;

  // ADC reset request, at sample reset_at of the next record (-1: in the gap)
  bit      adc_reset_request = 1'b0;
  int      adc_reset_at      = -1;
  bit      adc_reset_done    = 1'b0;
  int      adc_reset_count   = 0;

  // With adc_reset_written set, the reset at sample 0 falls after the ADC
  // FIFO has taken the start word, and the record must be counted
  bit      adc_reset_written = 1'b0;
  int      counted_record    = -1;

  bit      excuse_open = 1'b0;

  // With adc_reset_end set, the reset falls adc_reset_offset ns after the
  // clk_adc edge at which the ADC FIFO takes the record's last word (the
  // edge after sample 511 is registered, interface section 2), before it
  // when negative. The record must then give its result with nothing
  // aborted, or be counted as aborted when the reset came first.
  bit      adc_reset_end    = 1'b0;
  real     adc_reset_offset = 0.0;
  int      sweep_expect[int];
  real     sweep_offset[int];
  real     sweep_phase[int];
  int      sweep_first      = -1;
  int      sweep_end        = 1 << 30;
  realtime core_edge_at     = 0.0;

  always @(posedge clk_core) begin
    core_edge_at = $realtime;
  end

  // Reset release followed by a record on the first cycle that may start one
  bit      release_request = 1'b0;
  bit      release_done    = 1'b0;

  task automatic adc_tick();
    @(posedge clk_adc);
    #1;
  endtask

  task automatic adc_gap_cycle();
    adc_trigger = 1'b0;
    adc_data    = $urandom;
  endtask

  function automatic logic [23:0] sample(int record, int index);
    return record_words[(record % record_count) * RECORD_LENGTH + index];
  endfunction

  // Assert rst_adc_n at a random point of the present clk_adc cycle, or
  // 0.5 to 3.5 ns after the second edge, at which the ADC FIFO's sample
  // register takes the present sample. A core edge then falls between the
  // reset and the storage write, so a FIFO clear wrongly taken from this
  // reset alone would remove the word before the core reads it.
  task automatic adc_reset_now(bit written);
    fork
      begin
        if (written) begin
          repeat (2) @(posedge clk_adc);
          #(($urandom_range(2999) + 500) / 1000.0);
        end
        else begin
          #($urandom_range(int'(adc_period) - 3) + 0.5);
        end
        reset_pulse(RESET_ADC);
        adc_reset_done = 1'b1;
        adc_reset_count++;
      end
    join_none
  endtask

  // Sample 511 is driven now, 1 ns after an edge. It is registered at the
  // next edge and its word is taken one edge later.
  task automatic adc_reset_at_end(int record);
    sweep_expect[record] = (adc_reset_offset > 0.0) ? 1 : 2;
    sweep_offset[record] = adc_reset_offset;
    fork
      begin
        #(2.0 * adc_period - 1.0 + adc_reset_offset);
        sweep_phase[record] = $realtime - core_edge_at;
        $display("%0.1f ns: rst_adc_n %0.1f ns from the edge that takes record %0d's last word, %0.1f ns after a clk_core edge",
                 $realtime, adc_reset_offset, record, sweep_phase[record]);
        reset_pulse(RESET_ADC);
        adc_reset_done = 1'b1;
        adc_reset_count++;
      end
    join_none
  endtask

  // The driver tasks keep one rule: each cycle is driven right after its
  // clk_adc edge, and a task returns with its last cycle driven unless it
  // reports the cycle as left free.

  // Sleep, stop the clock at least 8 cycles later, wait for leave to wake,
  // then optionally drive triggers on the first edges after wake-up.
  task automatic adc_sleep_sequence(bit tick_first);
    if (tick_first) begin
      adc_tick();
    end
    adc_gap_cycle();
    adc_sleep = 1'b1;
    for (int i = 0; i < sleep_run; i++) begin
      adc_tick();
      adc_gap_cycle();
    end
    adc_asleep   = 1'b1;
    adc_clock_on = 1'b0;
    wait (wake_permit);
    wake_permit = 1'b0;
    if (wake_sleep_edge == 0) begin
      adc_sleep = 1'b0;
    end
    if (wake_triggers > 0) begin
      adc_trigger = 1'b1;
      adc_data    = sample(0, 0);
    end
    #(adc_period / 2.0);
    adc_clock_on = 1'b1;
    adc_asleep   = 1'b0;
    for (int i = 0; i < RECORD_LENGTH + 32; i++) begin
      adc_tick();
      if (i + 1 >= wake_sleep_edge) begin
        adc_sleep = 1'b0;
      end
      if (wake_triggers > 0 && i < RECORD_LENGTH - 1) begin
        adc_trigger = (i + 1 < wake_triggers);
        adc_data    = sample(0, i + 1);
      end
      else begin
        adc_gap_cycle();
      end
      if (wake_triggers == 0 && i >= wake_sleep_edge + 12) begin
        break;
      end
    end
    adc_sleep     = 1'b0;
    sleep_request = 1'b0;
    sleep_done    = 1'b1;
  endtask

  // Drive the next record from the next cycle on (from this cycle with
  // now set). Outcome: 0 complete, 1 cut by a sleep, 2 cut by an ADC reset,
  // 3 no sample driven; after 1 to 3 the present cycle is left free.
  task automatic drive_record(bit now, output int outcome);
    int n;
    n = records_driven;
    record_start.push_back(0.0);
    record_end.push_back(-1.0);
    record_cut.push_back(1'b0);
    record_excused.push_back(excuse_open);
    records_driven++;
    outcome  = 0;
    adc_idle = 1'b0;
    for (int i = 0; i < RECORD_LENGTH; i++) begin
      if (i > 0 || !now) begin
        adc_tick();
      end
      if (adc_reset_done) begin
        // first cycle after the reset: the record is abandoned
        outcome = 2;
        break;
      end
      if (sleep_request && sleep_at == i) begin
        outcome = 1;
        break;
      end
      adc_trigger = trigger_held || (i == 0);
      adc_data    = sample(n, i);
      if (i == 0) begin
        record_start[n] = $realtime - 1.0 + adc_period;
      end
      if (adc_reset_request && adc_reset_at == i) begin
        adc_reset_request = 1'b0;
        if (adc_reset_written && i == 0) begin
          counted_record = n;
        end
        if (adc_reset_end && i == RECORD_LENGTH - 1) begin
          adc_reset_at_end(n);
        end
        else begin
          adc_reset_now(adc_reset_written && i == 0);
        end
      end
    end
    if (outcome != 0 && record_start[n] == 0.0) begin
      // nothing driven: no record
      void'(record_start.pop_back());
      void'(record_end.pop_back());
      void'(record_cut.pop_back());
      void'(record_excused.pop_back());
      records_driven--;
      outcome  = 3;
      adc_idle = 1'b1;
      return;
    end
    record_end[n] = $realtime - 1.0 + adc_period;
    record_cut[n] = (outcome != 0);
    if (outcome == 2) begin
      record_excused[n] = 1'b1;
    end
    records_ended++;
    adc_idle = 1'b1;
  endtask

  // rst_adc_n is asserted and released a quarter period after a clk_adc
  // edge, so the edges after release are counted exactly. The synchronizer
  // takes two edges, capture's register of its output one more, and paused
  // falls on the third low pause read, two edges later, so the trigger
  // driven after the fifth edge starts the record. The one driven a cycle
  // earlier, with other data, must be ignored.
  task automatic adc_release_record();
    int outcome;
    adc_tick();
    adc_gap_cycle();
    #(adc_period / 4.0 - 1.0);
    rst_adc_n = 1'b0;

    // 21 cycles (336 ns) cover the 334 ns minimum reset length
    for (int i = 0; i < 21; i++) begin
      adc_tick();
      adc_gap_cycle();
    end
    #(adc_period / 4.0 - 1.0);
    rst_adc_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      adc_tick();
      adc_gap_cycle();
    end
    adc_tick();
    adc_trigger = 1'b1;
    adc_data    = ~sample(records_driven, 0);
    adc_tick();
    drive_record(1'b1, outcome);
    release_request = 1'b0;
    release_done    = 1'b1;
  endtask

  // Ordered runs: the case's records in order at its spacing, with the
  // remaining packets sent after record split_record.
  task automatic adc_ordered();
    int outcome;
    adc_tick();
    adc_gap_cycle();
    for (int r = 0; r < record_count; r++) begin
      drive_record(1'b0, outcome);
      if (r == split_record) begin
        send_packets(early_words, packet_words.size() - early_words);
        wait_input_sent(200000.0);
        wait (next_result >= (split_record + 1) / avg_count);
        #(2000.0);
        adc_tick();
        adc_gap_cycle();
      end
      for (int i = RECORD_LENGTH; i < trigger_spacing; i++) begin
        adc_tick();
        adc_gap_cycle();
      end
    end
    adc_tick();
    adc_gap_cycle();
  endtask

  // Tracked runs: records cycle through the case while traffic_on, held
  // off by hold_triggers, with sleeps and ADC resets on request.
  task automatic adc_tracked();
    int gap;
    int outcome;
    adc_tick();
    adc_gap_cycle();
    while (traffic_on) begin
      if (adc_reset_done) begin
        // first cycle after an ADC reset, still free: try to start a record
        adc_reset_done = 1'b0;
        drive_record(1'b1, outcome);
      end
      else if (sleep_request && sleep_at < 0) begin
        adc_sleep_sequence(1'b1);
        continue;
      end
      else if (release_request) begin
        adc_release_record();
      end
      else if (hold_triggers) begin
        adc_tick();
        adc_gap_cycle();
        continue;
      end
      else begin
        drive_record(1'b0, outcome);
      end
      if (adc_reset_done) begin
        continue;
      end
      if (sleep_request && sleep_at >= 0) begin
        sleep_at = -1;
        adc_sleep_sequence(outcome == 0);
      end
      else if (outcome != 0) begin
        adc_gap_cycle();
      end
      gap = trigger_spacing - RECORD_LENGTH;
      for (int i = 0; i < gap; i++) begin
        adc_tick();
        if (adc_reset_done) begin
          break;
        end
        adc_gap_cycle();
        if (adc_reset_request && adc_reset_at < 0 && i == gap / 2) begin
          adc_reset_request = 1'b0;
          adc_reset_now(1'b0);
        end
      end
    end
    adc_tick();
    adc_gap_cycle();
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int      results_seen  = 0;
  int      records_seen  = 0;
  int      next_result   = 0;
  int      next_record   = 0;
  realtime result_time[$];
  int      result_skips[$];
  real     latency_worst = 0.0;
  real     latency_limit = 0.0;

  function automatic string words_text(logic [31:0] words[$]);
    string text = "";
    foreach (words[i]) begin
      text = {text, $sformatf(" %08h", words[i])};
    end
    return text;
  endfunction

  function automatic string expected_text(int start, int length);
    string text = "";
    for (int i = 0; i < length; i++) begin
      text = {text, $sformatf(" %08h", expected_words[start + i][31:0])};
    end
    return text;
  endfunction

  function automatic void take_packet(realtime offered);
    int n;
    n = packet.size();
    packets_seen++;
    if (verbose) begin
      $display("%0.1f ns: packet%s", $realtime, words_text(packet));
    end

    // host reset marker
    if (expect_host_abort) begin
      expect_host_abort = 1'b0;
      if (n == 1 && packet[0] == ABORT_HOST_RESET) begin
        return;
      end
      fail($sformatf("first packet after a host reset is not 0xF0000002:%s", words_text(packet)));
    end
    else if (n == 1 && packet[0] == ABORT_HOST_RESET) begin
      fail("0xF0000002 without a host reset");
      return;
    end

    // packet offered at the host reset
    if (offered_due) begin
      offered_due = 1'b0;
      if (packet[0] !== offered_word) begin
        fail($sformatf("packet after 0xF0000002 begins %08h, but %08h was offered and not taken at the host reset, so its packet was lost",
                       packet[0], offered_word));
      end
    end

    // packet cut by a core reset
    // (no status or record data word can equal 0xF0000001)
    if (n == 1 && packet[0] == ABORT_CORE_RESET) begin
      fail("0xF0000001 closes no packet: no word of a packet came before it");
      return;
    end
    if (packet[n - 1] == ABORT_CORE_RESET &&
        ((packet[0][31:28] == OUT_RESULT && n <= terms + 2) ||
         (packet[0][31:28] == OUT_RECORD && n <= 17))) begin
      if (core_resets == 0) begin
        fail($sformatf("packet closed by 0xF0000001 without a core reset:%s", words_text(packet)));
      end
      cut_packets++;
      return;
    end

    case (packet[0][31:28])
      OUT_RESULT: begin
        if (n != terms + 2) begin
          fail($sformatf("result packet of %0d words:%s", n, words_text(packet)));
        end
        else begin
          results_seen++;
          if (reconfig_mode) begin
            reconfig_result(offered);
          end
          else if (tracked) begin
            track_result(offered);
          end
          else begin
            order_result(offered);
          end
        end
      end
      OUT_RECORD: begin
        if (n != 17) begin
          fail($sformatf("record packet of %0d words:%s", n, words_text(packet)));
        end
        else begin
          records_seen++;
          record_header = packet[0];
          if (tracked) begin
            track_record();
          end
          else begin
            order_record();
          end
        end
      end
      default: begin
        fail($sformatf("unknown output packet:%s", words_text(packet)));
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Ordered runs
  // --------------------------------------------------------------------------

  function automatic void order_result(realtime offered);
    int  start;
    int  final_record;
    real latency;
    bit  same;
    if (next_result >= expected_result_start.size()) begin
      fail($sformatf("result beyond the %0d expected:%s", expected_result_start.size(), words_text(packet)));
      return;
    end
    start = expected_result_start[next_result];
    same = 1'b1;
    for (int i = 0; i < terms + 2; i++) begin
      if (packet[i] !== expected_words[start + i][31:0]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail($sformatf("result %0d (expected.hex line %0d) differs\n  expected%s\n  seen    %s",
                     next_result, start + 1, expected_text(start, terms + 2), words_text(packet)));
    end
    result_skips.push_back(int'(packet[terms + 1][7:0]));
    if (packet[terms + 1][7:0] != 8'd0) begin
      fail($sformatf("result %0d reports %0d skipped triggers", next_result, packet[terms + 1][7:0]));
    end

    // latency from the last sample of the average's final record
    final_record = (next_result + 1) * avg_count - 1;
    if (final_record < records_ended && record_end[final_record] > 0.0) begin
      latency = (offered - record_end[final_record]) / core_period;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency_limit > 0.0 && latency > latency_limit) begin
        fail($sformatf("result %0d reached the host port %0.1f core cycles after its last sample (limit %0.1f)",
                       next_result, latency, latency_limit));
      end
    end
    result_time.push_back(offered);
    next_result++;
  endfunction

  function automatic bit result_sent(logic [11:0] sequence_number);
    for (int i = 0; i < next_result; i++) begin
      if (expected_words[expected_result_start[i]][11:0] == sequence_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void order_record();
    int start;
    bit same;
    if (next_record >= expected_record_start.size()) begin
      fail($sformatf("record packet beyond the %0d expected:%s", expected_record_start.size(), words_text(packet)));
      return;
    end
    start = expected_record_start[next_record];
    if (!result_sent(packet[0][11:0])) begin
      fail($sformatf("record packet %08h left before its result", packet[0]));
    end
    same = 1'b1;
    for (int i = 0; i < 17; i++) begin
      if (packet[i] !== expected_words[start + i][31:0]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail($sformatf("record packet %0d (expected.hex line %0d) differs\n  expected%s\n  seen    %s",
                     next_record, start + 1, expected_text(start, 17), words_text(packet)));
    end
    next_record++;
  endfunction

  // --------------------------------------------------------------------------
  // Tracked runs
  // --------------------------------------------------------------------------

  // A result must equal the expected result of the record that completed its
  // average. Between two results the records passed over must match the
  // skipped and aborted counts of the status word, except records excused by
  // a reset near them. Sequence numbers advance by one, restart at 0 after a
  // core reset and may jump after a host reset cut a result.
  int track_next      = 0;
  int last_sequence   = -1;
  int completed       = 0;
  int lost            = 0;
  int duplicated      = 0;
  int corrupted       = 0;
  int aborted_total   = 0;
  int skipped_total   = 0;
  int reset_lost      = 0;
  int result_record   = -1;
  int sequence_record[int];

  // In the resets run a result must also come within match_window core
  // cycles of its last record, which places it when records are excused.
  real match_window = 0.0;

  // With N > 1 the bench cannot tell which records formed an average, so the
  // case must repeat one record and expect one result.
  function automatic void check_tracked_case();
    if (avg_count == 1) begin
      return;
    end
    foreach (expected_result_start[i]) begin
      for (int t = 1; t <= terms; t++) begin
        if (expected_result_word(i, t) !== expected_result_word(0, t)) begin
          fail($sformatf("case %s averages %0d records but its results differ", case_name, avg_count));
          return;
        end
      end
    end
  endfunction

  function automatic bit result_matches(int record);
    int          expected;
    logic [31:0] status;
    expected = (avg_count == 1) ? (record % record_count) : 0;
    if (expected >= expected_result_start.size()) begin
      return 1'b0;
    end
    for (int t = 1; t <= terms; t++) begin
      if (packet[t] !== expected_result_word(expected, t)) begin
        return 1'b0;
      end
    end
    status = expected_result_word(expected, terms + 1);
    return packet[terms + 1][17:16] == status[17:16];
  endfunction

  // Records of the ADC reset sweep: a record whose last word the ADC FIFO
  // took before the reset must be the one that a result completes, with no
  // record aborted, and each record whose last word was not taken must be
  // counted as aborted by the next result.
  function automatic void sweep_check(int found, logic [31:0] status, int sequence_number);
    int cut;
    if (sweep_first < 0 || track_next < sweep_first) begin
      return;
    end
    cut = 0;
    for (int q = track_next; q < found; q++) begin
      if (sweep_expect.exists(q) && sweep_expect[q] == 1) begin
        fail($sformatf("no result for record %0d, whose last word the ADC FIFO took %0.1f ns before rst_adc_n asserted (clk_core edge %0.1f ns before the reset); result %0d completes record %0d and counts %0d aborted",
                       q, sweep_offset[q], sweep_phase[q], sequence_number, found, status[15:8]));
      end
      if (sweep_expect.exists(q) && sweep_expect[q] == 2) begin
        cut++;
      end
    end
    if (sweep_expect.exists(found) && sweep_expect[found] == 2) begin
      fail($sformatf("result %0d completes record %0d, whose last word rst_adc_n stopped %0.1f ns before the ADC FIFO's edge",
                     sequence_number, found, -sweep_offset[found]));
    end
    // the count is exact only among the sweep's records, where no other
    // reset falls
    if (found < sweep_end && int'(status[15:8]) != cut) begin
      fail($sformatf("result %0d completes record %0d and counts %0d aborted, but %0d records of the ADC reset sweep before it lost their last word to the reset",
                     sequence_number, found, status[15:8], cut));
    end
  endfunction

  function automatic void track_result(realtime offered);
    int          sequence_number;
    logic [31:0] status;
    int          lost_count;
    int          span;
    int          excused;
    int          whole;
    int          found;
    int          first_found;
    int          first_span;
    int          first_excused;
    real         latency;

    sequence_number = int'(packet[0][11:0]);
    status          = packet[terms + 1];
    lost_count      = int'(status[7:0]) + int'(status[15:8]);
    skipped_total  += int'(status[7:0]);
    result_skips.push_back(int'(status[7:0]));
    aborted_total  += int'(status[15:8]);

    if (packet[0][27:24] != 4'(terms) || packet[0][23:12] != 12'd0) begin
      fail($sformatf("result header %08h malformed", packet[0]));
    end
    if (status[31:19] != 13'd0) begin
      fail($sformatf("result status %08h has bits above 18", status));
    end
    // a reset may cut an input packet, which is then an input error
    if (status[18] && $realtime - last_io_reset > 100000.0 && $realtime - last_error_sent > 100000.0 &&
        last_sequence >= 0) begin
      fail($sformatf("result %0d flags an input error, none was sent", sequence_number));
    end
    if (clean_status_due) begin
      clean_status_due = 1'b0;
      if (status[18]) begin
        fail($sformatf("result %0d flags an input error from before the resets of all domains", sequence_number));
      end
    end

    // sequence number
    if (last_sequence < 0) begin
      if (sequence_number != 0) begin
        fail($sformatf("first result has sequence %0d", sequence_number));
      end
    end
    else if (core_reset_seen && sequence_number == 0) begin
      // results already queued before a later core reset may still come out
      core_resets_pending--;
      core_reset_seen = (core_resets_pending > 0);
    end
    else if (host_reset_seen || core_reset_seen) begin
      if (((sequence_number - last_sequence) & 12'hFFF) == 0 ||
          ((sequence_number - last_sequence) & 12'hFFF) > 64) begin
        fail($sformatf("result sequence %0d after %0d", sequence_number, last_sequence));
      end
    end
    else if (sequence_number != ((last_sequence + 1) & 12'hFFF)) begin
      fail($sformatf("result sequence %0d after %0d", sequence_number, last_sequence));
    end
    last_sequence = sequence_number;
    if (!core_reset_seen) begin
      host_reset_seen = 1'b0;
    end

    // find the record that completed this average
    found       = -1;
    first_found = -1;
    excused     = 0;
    whole       = 0;
    for (int q = track_next; q < records_ended; q++) begin
      span = q - track_next + 1;
      if (!record_cut[q]) begin
        whole++;
      end
      if (!record_cut[q] && whole >= avg_count && result_matches(q) &&
          (match_window == 0.0 || record_end[q] >= offered - match_window * core_period)) begin
        if (first_found < 0) begin
          first_found   = q;
          first_span    = span;
          first_excused = excused;
        end
        if (span - avg_count - excused <= lost_count && lost_count <= span - avg_count) begin
          found = q;
          break;
        end
      end
      excused += record_excused[q];
    end

    if (found < 0 && first_found >= 0) begin
      fail($sformatf("result %0d completes record %0d after %0d records, its status counts %0d skipped and %0d aborted",
                     sequence_number, first_found, first_span - avg_count, status[7:0], status[15:8]));
      if (first_span - avg_count - first_excused > lost_count) begin
        lost += first_span - avg_count - first_excused - lost_count;
      end
      found = first_found;
    end
    if (found < 0) begin
      for (int q = 0; q < track_next && found < 0; q++) begin
        if (result_matches(q)) begin
          found = q;
        end
      end
      if (found >= 0) begin
        duplicated++;
        fail($sformatf("result %0d repeats record %0d:%s", sequence_number, found, words_text(packet)));
      end
      else begin
        corrupted++;
        fail($sformatf("result %0d matches no record from %0d to %0d:%s",
                       sequence_number, track_next, records_ended - 1, words_text(packet)));
        if (track_next < records_ended) begin
          $display("  expected for record %0d:%s", track_next,
                   expected_text(expected_result_start[(avg_count == 1) ? track_next % record_count : 0], terms + 2));
        end
      end
      return;
    end
    sweep_check(found, status, sequence_number);
    if (verbose) begin
      $display("  result %0d completes record %0d, counts %0d skipped %0d aborted", sequence_number, found,
               status[7:0], status[15:8]);
    end
    if (counted_record >= 0 && found > counted_record) begin
      if (status[15:0] == 16'd0) begin
        fail($sformatf("result %0d counts record %0d neither as aborted nor as skipped, though its start word was in the ADC FIFO before rst_adc_n asserted",
                       sequence_number, counted_record));
      end
      counted_record = -1;
    end
    sequence_record[sequence_number] = found;
    result_record = found;
    reset_lost += found - track_next + 1 - avg_count - lost_count;
    stall_check(found, status, sequence_number);
    completed += avg_count;
    latency = (offered - record_end[found]) / core_period;
    if (latency < 1500.0) begin
      typical_latency = latency;
    end
    track_next = found + 1;
  endfunction

  // Record packets carry the sums of the average that the result with the
  // same sequence number completed.
  // A core or host reset between two record packets may cut the readout,
  // and the same sequence number can start a new readout after the core
  // reset, so the order is checked only between packets with no such reset
  // between them.
  int      readout_sequence = -1;
  int      readout_next     = 0;
  realtime readout_time     = -1.0e9;
  int      readout_packets[int];

  function automatic void track_record();
    int sequence_number;
    int channel;
    int offset;
    int record;
    logic [23:0] word;
    logic [23:0] expected;
    sequence_number = int'(packet[0][11:0]);
    channel         = int'(packet[0][27]);
    offset          = int'(packet[0][24:16]);
    if (packet[0][15:12] != 4'd0 || packet[0][26:25] != 2'd0 || offset % 16 != 0 || offset > 496) begin
      fail($sformatf("record header %08h malformed", packet[0]));
      return;
    end
    if (readout_sequence == sequence_number && channel * 512 + offset != readout_next &&
        !core_reset_seen && !host_reset_seen && readout_time > last_io_reset) begin
      fail($sformatf("record packet %08h out of order (expected position %0d)", packet[0], readout_next));
    end
    readout_sequence = sequence_number;
    readout_time     = $realtime;
    readout_next     = channel * 512 + offset + 16;
    if (readout_packets.exists(sequence_number)) begin
      readout_packets[sequence_number]++;
    end
    else begin
      readout_packets[sequence_number] = 1;
    end
    if (!sequence_record.exists(sequence_number)) begin
      return;
    end
    record = sequence_record[sequence_number];
    for (int i = 0; i < 16; i++) begin
      word     = sample(record, offset + i);
      expected = channel ? 24'(avg_count * int'(word[11:0])) : 24'(avg_count * int'(word[23:12]));
      if (packet[i + 1] !== {8'd0, expected}) begin
        fail($sformatf("record packet %08h word %0d is %08h, expected %08h",
                       packet[0], i + 1, packet[i + 1], {8'd0, expected}));
        return;
      end
    end
  endfunction

  // Input error while a result waits for the sink. The result pending at
  // the send must not flag the error, and the next one must flag it and come
  // from a record that started after the sink was released.
  int      stall_last_record = -1;
  realtime stall_release     = -1.0;
  bit      stall_flag_due    = 1'b0;

  function automatic void stall_check(int record, logic [31:0] status, int sequence_number);
    if (stall_last_record < 0) begin
      return;
    end
    if (record <= stall_last_record) begin
      if (status[18]) begin
        fail($sformatf("result %0d flags the input error sent after its last record %0d", sequence_number, record));
      end
    end
    else if (stall_flag_due) begin
      stall_flag_due = 1'b0;
      if (!status[18]) begin
        fail($sformatf("result %0d after the stalled input error does not flag it", sequence_number));
      end
      if (stall_release < 0.0 || record_start[record] < stall_release) begin
        fail($sformatf("result %0d completes record %0d, which started before the sink took the result ahead of the input packet",
                       sequence_number, record));
      end
    end
  endfunction

  // Records near a reset may be lost without being counted: those in
  // progress or in an average whose result may still be on its way, and
  // those started while excuse_open is set.
  real excuse_back_cycles = 2400.0;

  function automatic void set_excuse_window();
    excuse_back_cycles = 2400.0 + (avg_count - 1) * trigger_spacing * adc_period / core_period;
  endfunction

  function automatic void excuse_from(realtime when, int mask);
    if ((mask & (RESET_CORE | RESET_ADC | RESET_HOST)) == 0) begin
      return;
    end
    excuse_open = 1'b1;
    foreach (record_end[i]) begin
      if (record_end[i] < 0.0 || record_end[i] >= when - excuse_back_cycles * core_period) begin
        record_excused[i] = 1'b1;
      end
    end
  endfunction

  task automatic close_excuse(realtime after);
    #(after);
    excuse_open = 1'b0;
  endtask

  function automatic void print_tracking();
    $display("records driven %0d, completed %0d, lost %0d, duplicated %0d, corrupted %0d, aborted %0d, skipped %0d, cut packets %0d",
             records_ended, completed, lost, duplicated, corrupted, aborted_total, skipped_total, cut_packets);
  endfunction

  // Every record after the last disturbance must be accounted for
  task automatic drain_tracked(realtime limit);
    realtime start = $realtime;
    int unaccounted;
    traffic_on = 1'b0;
    wait (adc_idle);
    while ($realtime - start < limit) begin
      #(1000.0);
      if (records_ended - track_next < avg_count) begin
        break;
      end
    end
    #(2000.0);
    unaccounted = 0;
    for (int q = track_next; q < records_ended; q++) begin
      if (!record_excused[q] && !record_cut[q]) begin
        unaccounted++;
      end
    end
    if (unaccounted >= avg_count) begin
      lost += unaccounted;
      fail($sformatf("%0d records from record %0d on never completed", unaccounted, track_next));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reconfiguration while running
  // --------------------------------------------------------------------------

  // Every average repeats one record, so a result is placed by time alone: it
  // must leave within the latency window after the last sample of its final
  // record, and a trigger period (800 core cycles) is longer than the window.
  // The window is the specification's 700 core cycles plus the ADC input and
  // output FIFO crossings.
  localparam int STEADY  = 0;
  localparam int PENDING = 1;
  localparam int WAITING = 2;
  localparam int STOPPED = 3;
  localparam int STARTED = 4;

  bit      reconfig_mode    = 1'b0;
  real     reconfig_window  = 750.0;
  int      step_state       = STEADY;
  int      setting          = 0;
  int      setting_next     = 0;
  int      final_next       = -1;
  int      step_boundary    = -1;
  bit      step_stops       = 1'b0;
  int      restart_first    = -1;
  int      step_number      = 0;
  int      reconfig_results = 0;
  realtime step_accepted    = -1.0;
  realtime stop_accepted    = -1.0;
  int      skip_floor       = 0;
  int      skip_ceiling     = 0;

  // Records that started after the boundary average's last sample and before
  // a time, so triggers the bench sent in that interval
  function automatic int triggers_before(realtime limit);
    int count = 0;
    for (int q = step_boundary + 1; q < records_driven; q++) begin
      if (record_start[q] > 0.0 && record_start[q] < limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void reconfig_result(realtime offered);
    int          sequence_number;
    logic [31:0] status;
    int          final_record;
    int          skipped;
    real         latency;
    bit          same;
    logic [31:0] clamps;

    sequence_number = int'(packet[0][11:0]);
    status          = packet[terms + 1];
    skipped         = int'(status[7:0]);
    if (packet[0][27:24] != 4'(terms) || packet[0][23:12] != 12'd0 ||
        sequence_number != (reconfig_results & 12'hFFF)) begin
      fail($sformatf("result header %08h, expected sequence %0d", packet[0], reconfig_results));
    end
    reconfig_results++;
    if (status[31:18] != 14'd0 || status[15:8] != 8'd0) begin
      fail($sformatf("result %0d status %08h flags aborts, errors or bits above 18", sequence_number, status));
    end

    // final record of this average
    case (step_state)
      WAITING, STARTED: begin
        // skips decide where the new average started
        skip_ceiling = triggers_before((step_state == STARTED ? stop_accepted : step_accepted) + 1000.0);
        if (skipped < skip_floor || skipped > skip_ceiling) begin
          fail($sformatf("result %0d after step %0d counts %0d skipped triggers, the bench sent %0d before the previous result and %0d before the step was taken",
                         sequence_number, step_number, skipped, skip_floor, skip_ceiling));
        end
        final_record = (step_state == STARTED ? restart_first : step_boundary + 1 + skipped) + avg_count - 1;
      end
      STOPPED: begin
        fail($sformatf("result %0d while RUN = 0:%s", sequence_number, words_text(packet)));
        return;
      end
      default: begin
        final_record = final_next;
        if (skipped != 0) begin
          fail($sformatf("result %0d counts %0d skipped triggers, no packet was waiting", sequence_number, skipped));
        end
      end
    endcase

    // placed by time
    if (final_record >= records_ended) begin
      fail($sformatf("result %0d left before the last sample of record %0d, its average's last", sequence_number, final_record));
    end
    else begin
      latency = (offered - record_end[final_record]) / core_period;
      if (latency > reconfig_window) begin
        fail($sformatf("result %0d left %0.1f core cycles after the last sample of record %0d, its average's last (window %0.0f)",
                       sequence_number, latency, final_record, reconfig_window));
      end
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
    end

    // values of the setting in force when the average started
    same = 1'b1;
    for (int t = 1; t <= terms; t++) begin
      if (packet[t] !== expected_result_word(setting, t)) begin
        same = 1'b0;
      end
    end
    clamps = expected_result_word(setting, terms + 1);
    if (!same || status[17:16] != clamps[17:16]) begin
      fail($sformatf("result %0d (record %0d) differs from setting %0d\n  expected%s\n  seen    %s",
                     sequence_number, final_record, setting,
                     expected_text(expected_result_start[setting], terms + 2), words_text(packet)));
    end
    if (verbose) begin
      $display("  result %0d completes record %0d, setting %0d, %0d skipped, latency %0.1f",
               sequence_number, final_record, setting, skipped, latency);
    end

    final_next = final_record + avg_count;
    case (step_state)
      PENDING: begin
        if (final_record == step_boundary) begin
          skip_floor       = triggers_before(offered - 1000.0);
          step_state       = step_stops ? STOPPED : WAITING;
          if (!step_stops) begin
            setting = setting_next;
          end
        end
      end
      WAITING, STARTED: begin
        step_state = STEADY;
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_adc_n  = 1'b0;
    rst_host_n = 1'b0;
    rst_aon_n  = 1'b0;
    clocks_on  = 1'b1;
    #(1.0);
    monitor_on = 1'b1;
    #(4.0 * aon_period);
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    rst_host_n = 1'b1;
    rst_aon_n  = 1'b1;
    send_packets(0, early_words);
    wait_input_sent(400000.0);
    #(2000.0);
  endtask

  task automatic wait_outputs(realtime limit);
    realtime start = $realtime;
    while ((next_result < expected_result_start.size() || next_record < expected_record_start.size()) &&
           $realtime - start < limit) begin
      #(500.0);
    end
    #(3000.0);
    if (next_result < expected_result_start.size()) begin
      fail($sformatf("%0d of %0d results seen, next expected at expected.hex line %0d:%s",
                     next_result, expected_result_start.size(), expected_result_start[next_result] + 1,
                     expected_text(expected_result_start[next_result], terms + 2)));
    end
    if (next_record < expected_record_start.size()) begin
      fail($sformatf("%0d of %0d record packets seen", next_record, expected_record_start.size()));
    end
  endtask

  function automatic realtime ordered_length();
    return (record_count + 4) * trigger_spacing * adc_period + 200000.0 +
           packet_words.size() * 2.0 * host_period + expected_words.size() * 4.0 * host_period;
  endfunction

  // Workload, steep, errors, basis_after_stop and records: every output
  // packet in order
  task automatic run_ordered();
    deadline = ordered_length();
    start_up();
    adc_ordered();
    wait_outputs(100000.0 + expected_words.size() * 4.0 * host_period);
  endtask

  // The sink holds off for three trigger periods after the second result, so
  // that later results queue in the output FIFO. As every last beat is held
  // for a cycle, it then waits with the next packet's first word behind it.
  task automatic sink_hold_after(int result);
    wait (next_result >= result);
    sink_hold = 1'b1;
    #(3.0 * trigger_spacing * adc_period);
    sink_hold = 1'b0;
  endtask

  task automatic run_workload();
    run_ordered();
    $display("FIGURE latency_cycles %0d", int'($ceil(latency_worst)));
  endtask

  // A result may wait behind one record packet, and that packet behind a
  // full output FIFO
  task automatic run_records();
    latency_limit = 700.0 + (17.0 + 32.0) * host_period / core_period;
    run_ordered();
    $display("records latency_cycles %0d (limit %0d)", int'($ceil(latency_worst)), int'(latency_limit));
    record_hold_event();
  endtask

  // Record output of every average (RECORD_EVERY = 1) with triggers at
  // 100 kHz. An output takes 1,088 host cycles, longer than two trigger
  // periods, so by the Bergamot-CPA Specification, section 2.1, a pair
  // stays held until its readout has ended and the triggers that find both
  // pairs held are skipped and counted. Every result must be followed by
  // its 64 record packets in order, each carrying the samples of the record
  // that the result completed (track_record), with no later record written
  // over a pair that is still being read.
  task automatic record_hold_event();
    int first_sequence;
    int first_record;
    int outputs;
    int skipped_before;
    tracked         = 1'b1;
    track_next      = records_ended;
    first_record    = records_ended;
    last_sequence   = int'(expected_result_word(next_result - 1, 0) & 32'hFFF);
    first_sequence  = last_sequence + 1;
    skipped_before  = skipped_total;
    trigger_spacing = 625;
    deadline        = $realtime + 800000.0;
    send_register(REG_RECORD_EVERY, 32'd1);
    wait_input_sent(100000.0);
    #(3000.0);
    $display("%0.1f ns: every average output, triggers at 100 kHz", $realtime);
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(24);
    // Skipped triggers are counted by the next result, so records follow
    // once the readouts in progress have ended.
    hold_triggers = 1'b1;
    #(3.0 * 1088.0 * host_period);
    hold_triggers = 1'b0;
    wait_records(2);
    drain_tracked(200000.0);
    #(3.0 * 1088.0 * host_period);
    outputs = 0;
    for (int s = first_sequence; s <= last_sequence; s++) begin
      outputs++;
      if (!readout_packets.exists(s & 12'hFFF)) begin
        fail($sformatf("result %0d was output with RECORD_EVERY = 1, but no record packet of its average came", s & 12'hFFF));
      end
      else if (readout_packets[s & 12'hFFF] != 64) begin
        fail($sformatf("result %0d was output with RECORD_EVERY = 1, but %0d record packets of its average came, expected 64",
                       s & 12'hFFF, readout_packets[s & 12'hFFF]));
      end
    end
    if (outputs < 4) begin
      fail($sformatf("%0d results from %0d records at 100 kHz with every average output", outputs,
                     records_ended - first_record));
    end
    if (skipped_total == skipped_before) begin
      fail("no trigger was skipped at 100 kHz with every average output, which the stream cannot carry");
    end
    $display("%0d averages output from %0d records at 100 kHz, %0d triggers skipped", outputs,
             records_ended - first_record, skipped_total - skipped_before);
    print_tracking();
  endtask

  // Input error sent once the output FIFO (32 words) and the output register
  // refuse the last result of a burst. The core is then quiet apart from that
  // result, so the packet waits for the sink alone, and the triggers until
  // then are skipped and counted.
  task automatic stalled_error_event();
    int burst;
    int release_record;
    burst = 33 / (terms + 2) + 1;
    tracked       = 1'b1;
    track_next    = records_ended;
    last_sequence = int'(expected_result_word(next_result - 1, 0) & 32'hFFF);
    deadline      = $realtime + 600000.0;
    sink_hold     = 1'b1;
    traffic_on    = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(burst);

    stall_last_record = records_ended - 1;
    stall_flag_due    = 1'b1;
    host_queue.push_back({1'b1, 4'h7, 28'd0});
    last_error_sent   = $realtime;
    $display("%0.1f ns: input error sent with the sink held after record %0d", $realtime, stall_last_record);

    // release well inside the third trigger period after the burst
    release_record = stall_last_record + 3;
    while (records_driven <= release_record || record_start[release_record] == 0.0) begin
      @(posedge clk_adc);
    end
    #(3000.0);
    stall_release = $realtime;
    sink_hold     = 1'b0;
    wait_records(4);
    drain_tracked(200000.0);
    if (stall_flag_due) begin
      fail("no result after the stalled input error");
    end
    print_tracking();
  endtask

  // Sink held while records keep coming. Once the output FIFO and the
  // output register refuse a result, it waits in the packer, and the next
  // two averages complete into the two pairs and wait for stage 2, because a
  // pair is free once its walk has read it. Only then are triggers skipped.
  task automatic stalled_sink_event();
    int burst;
    int first;
    int clean;
    burst      = 33 / (terms + 2) + 1;
    first      = result_skips.size();
    deadline   = $realtime + 600000.0;
    sink_hold  = 1'b1;
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(burst + 5);
    #(3000.0);
    $display("%0.1f ns: sink released after %0d records", $realtime, burst + 5);
    sink_hold = 1'b0;
    wait_records(4);
    drain_tracked(200000.0);

    clean = 0;
    while (first + clean < result_skips.size() && result_skips[first + clean] == 0) begin
      clean++;
    end
    if (first + clean >= result_skips.size()) begin
      fail("no trigger was skipped behind the held sink");
    end
    else if (clean != burst + 2) begin
      fail($sformatf("%0d results before the first skip behind the held sink, expected %0d", clean, burst + 2));
    end
    print_tracking();
  endtask

  // Core reset inside a basis load that rewrites the loaded row of term 0
  // with packet types in the ignored bits [31:28]. The tail left in the input
  // FIFO must be discarded up to the next first word, so the row, the
  // registers and the results keep their values.
  task automatic cut_basis_event();
    int header;
    int base;
    header = -1;
    for (int i = 0; i + 256 < early_words; i++) begin
      if ((i == 0 || packet_words[i - 1][32]) && packet_words[i][31:28] == PKT_BASIS &&
          packet_words[i][2:0] == 3'd0) begin
        header = i;
      end
    end
    if (header < 0) begin
      fail("case has no basis load of term 0 to repeat");
      return;
    end
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(2);

    base = host_words_sent;
    host_queue.push_back(packet_words[header]);
    for (int k = 1; k <= 256; k++) begin
      host_queue.push_back({k == 256, (k % 2) ? PKT_CONFIG : PKT_BASIS, 12'(k), packet_words[header + k][15:0]});
    end
    wait (host_words_sent >= base + 60);
    at_random_phase(host_period);
    $display("%0.1f ns: rst_core_n in a basis load, %0d words sent", $realtime, host_words_sent - base);
    last_error_sent = $realtime;
    reset_pulse(RESET_CORE);
    wait_input_sent(100000.0);
    recover(RESET_CORE);
    last_error_sent = $realtime;
    wait_records(3);
    drain_tracked(200000.0);
    print_tracking();
  endtask

  // Basis row of a term as the case's input leaves it
  function automatic void case_row(int term, output logic [15:0] row[256]);
    int start;
    start = 0;
    for (int k = 0; k < 256; k++) begin
      row[k] = '0;
    end
    for (int i = 0; i < early_words; i++) begin
      if (packet_words[i][32]) begin
        if (packet_words[start][31:28] == PKT_BASIS && int'(packet_words[start][2:0]) == term) begin
          for (int k = 0; k < i - start && k < 256; k++) begin
            row[k] = packet_words[start + 1 + k][15:0];
          end
        end
        start = i + 1;
      end
    end
  endfunction

  task automatic send_row(int term, logic [15:0] row[256]);
    host_queue.push_back({1'b0, PKT_BASIS, 25'd0, 3'(term)});
    for (int k = 0; k < 256; k++) begin
      host_queue.push_back({k == 255, 16'd0, row[k]});
    end
  endtask

  // Two host resets while a basis load waits behind record output. The
  // first cuts the load with the input FIFO full, the second finds the
  // closing NULL packet taken but not yet in the FIFO. The load repeats the
  // row in force, so only the flow of results is at stake.
  task automatic host_waiting_row_event();
    int          term;
    logic [15:0] row[256];
    int          seen;
    int          base;
    int          low;
    int          cycles;
    realtime     second;
    realtime     waited;

    deadline   = $realtime + 600000.0;
    term       = $urandom_range(terms - 1);
    sink_stall = 0;
    case_row(term, row);
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(1);
    send_register(REG_RECORD_EVERY, 32'd1);
    wait_input_sent(100000.0);
    seen = records_seen;
    wait (records_seen > seen);

    // the core is busy, so the port fills and holds off
    base = host_words_sent;
    send_row(term, row);
    low    = 0;
    cycles = 0;
    while (low < 20 && cycles < 2000 && host_queue.size() > 0) begin
      @(posedge clk_host);
      #2;
      low = s_axis_tready ? 0 : low + 1;
      cycles++;
    end
    if (host_words_sent - base != 18) begin
      fail($sformatf("s_axis_tready fell after %0d words of a waiting basis load, expected 18 (16 in the input FIFO and 2 in the port)",
                     host_words_sent - base));
    end

    #($urandom_range(600, 100) + 0.5);
    $display("%0.1f ns: rst_host_n in a waiting basis load of term %0d, %0d words taken", $realtime, term,
             host_words_sent - base);
    // The port may hold the NULL packets off until the core takes the row,
    // so they are not waited for.
    reset_pulse_for(RESET_HOST, 4.0 * aon_period + $urandom_range(300));
    host_queue.push_back({1'b1, PKT_NULL, 28'd0});
    cycles = 0;
    while (host_queue.size() > 0 && cycles < 50) begin
      @(posedge clk_host);
      cycles++;
    end
    #($urandom_range(3000, 1800) + 0.5);
    second = $realtime;
    $display("%0.1f ns: rst_host_n with %0d of the NULL packets taken", $realtime, 2 - host_queue.size());
    reset_pulse(RESET_HOST);

    // No input for a while: records must start again. Two record outputs
    // and a trigger period can pass before the core is quiet.
    while ($realtime - second < 120000.0 && (result_record < 0 || record_start[result_record] < second)) begin
      #(500.0);
    end
    waited = $realtime - second;
    if (result_record < 0 || record_start[result_record] < second) begin
      fail($sformatf("no result from a record started in the %0.0f ns after the second host reset: the cut basis load was not closed by the second NULL packet",
                     waited));
    end
    wait_input_sent(100000.0);
    last_error_sent = $realtime;
    sink_stall      = 25;
    send_register(REG_RECORD_EVERY, 32'd0);
    recover(RESET_HOST);
    last_error_sent = $realtime;
  endtask

  // Host reset 1 to 15 ns after the handshake of word n of a basis load
  // (the header is word 1), so n - 1 coefficients were transferred. The row
  // is first loaded with coefficient n - 2 changed, and the cut load carries
  // the row in force up to that coefficient, so the results match the case
  // only if the last transferred coefficient was written.
  task automatic host_cut_basis_event();
    int          term;
    int          words;
    int          base;
    int          corrupted_before;
    logic [15:0] row[256];
    logic [15:0] changed[256];
    logic [15:0] load[256];

    deadline = $realtime + 600000.0;
    term     = $urandom_range(terms - 1);
    words    = $urandom_range(220, 21);
    case_row(term, row);
    changed = row;
    changed[words - 2] ^= 16'h4000;
    load = row;
    for (int k = words - 1; k < 256; k++) begin
      load[k] ^= 16'h4000;
    end

    // records under RUN = 0 are dropped without a count
    excuse_open = 1'b1;
    send_register(REG_RUN, 32'd0);
    send_row(term, changed);
    base = host_words_sent + host_queue.size();
    send_row(term, load);
    wait (host_words_sent >= base + words);
    #($urandom_range(13) + ($urandom_range(998) + 1) / 1000.0);
    $display("%0.1f ns: rst_host_n after word %0d of a basis load of term %0d", $realtime, words, term);
    last_error_sent = $realtime;
    reset_pulse(RESET_HOST);
    host_queue.push_back({1'b1, PKT_NULL, 28'd0});
    corrupted_before = corrupted;
    recover(RESET_HOST);
    last_error_sent = $realtime;
    if (corrupted > corrupted_before) begin
      fail($sformatf("basis row %0d cut by rst_host_n after word %0d of its load does not hold %0d new coefficients: coefficient %0d was not written",
                     term, words, words - 1, words - 2));
      // restore the row and match results from fresh records, because the
      // unmatched results left the tracking behind
      hold_triggers = 1'b1;
      send_row(term, row);
      wait_input_sent(100000.0);
      #(20000.0);
      track_next    = records_ended;
      hold_triggers = 1'b0;
      wait_records(3);
    end
  endtask

  task automatic run_errors();
    sink_stall = 25;
    source_gap = 20;
    run_ordered();
    stalled_error_event();
    stalled_sink_event();
    cut_basis_event();
    host_waiting_row_event();
    host_cut_basis_event();
    wait_records(2);
    drain_tracked(200000.0);
    print_tracking();
  endtask

  // Records of exactly 560 core cycles with the trigger held high. The
  // spacing is taken in whole picoseconds, so that an exact 560 cycles is
  // not rounded up by the division.
  task automatic run_capacity();
    string  skips;
    longint span;
    longint cycle;
    longint intervals;
    adc_period   = 13.671875;
    trigger_held = 1'b1;
    run_ordered();

    skips = "";
    foreach (result_skips[i]) begin
      skips = {skips, $sformatf(" %0d", result_skips[i])};
    end
    $display("capacity skipped triggers per result:%s", skips);
    if (next_result < records_ended / avg_count) begin
      fail($sformatf("capacity run: %0d results for %0d records captured", next_result, records_ended));
    end

    if (result_time.size() >= 2) begin
      intervals = result_time.size() - 1;
      span      = longint'((result_time[intervals] - result_time[0]) * 1000.0 + 0.5);
      cycle     = longint'(core_period * 1000.0 + 0.5);
      $display("FIGURE record_cycles %0d", (span + intervals * cycle - 1) / (intervals * cycle));
    end
    else begin
      fail("capacity run saw fewer than two results");
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  real typical_latency = 650.0;

  task automatic wait_records(int count);
    int target = records_ended + count;
    wait (records_ended >= target);
  endtask

  task automatic recover(int mask);
    if (mask & (RESET_CORE | RESET_HOST)) begin
      send_config();
      wait_input_sent(100000.0);
    end
    #(3000.0);
    excuse_open = 1'b0;
    wait_records(avg_count + 2);
  endtask

  task automatic at_random_phase(real period);
    #(($urandom_range(999) + 1) * period / 1000.0);
  endtask

  task automatic adc_reset_event(int at);
    int base = adc_reset_count;
    adc_reset_at      = at;
    adc_reset_request = 1'b1;
    wait (adc_reset_count > base);
    #(40.0 * adc_period);
    recover(RESET_ADC);
  endtask

  // ADC reset once the ADC FIFO holds the start word of a record. The core
  // reads the words already written, so it opens that record and closes it
  // as aborted, and the next result counts it.
  task automatic adc_written_reset_event();
    adc_reset_written = 1'b1;
    adc_reset_event(0);
    adc_reset_written = 1'b0;
    if (counted_record >= 0) begin
      fail($sformatf("no result after record %0d, cut by rst_adc_n after its start word", counted_record));
      counted_record = -1;
    end
  endtask

  // rst_adc_n at 2 ns steps through the two clk_adc cycles around the edge
  // at which the ADC FIFO takes a record's last word, three times over, so
  // that each offset meets clk_core at other phases.
  task automatic adc_reset_sweep();
    int  base;
    int  taken;
    int  phases[int];
    sweep_first = records_driven;
    for (int pass = 0; pass < 3; pass++) begin
      for (int step = 0; step < 16; step++) begin
        base             = adc_reset_count;
        adc_reset_offset = -15.0 + 2.0 * step;
        adc_reset_end    = 1'b1;
        adc_reset_at     = RECORD_LENGTH - 1;
        adc_reset_request = 1'b1;
        wait (adc_reset_count > base);
        adc_reset_end = 1'b0;
        #(40.0 * adc_period);
        // the next trial waits a pass-dependent number of clk_adc cycles
        #((pass * 5 + step % 3) * adc_period);
        recover(RESET_ADC);
      end
    end
    wait_records(2);
    sweep_end = records_driven;
    taken = 0;
    foreach (sweep_expect[q]) begin
      taken += (sweep_expect[q] == 1);
      phases[int'(sweep_phase[q] * 2.0)] = 1;
    end
    $display("%s adc_reset_sweep_trials %0d", test_name, sweep_expect.size());
    $display("%s adc_reset_sweep_taken %0d", test_name, taken);
    $display("%s adc_reset_sweep_core_phases %0d", test_name, phases.size());
  endtask

  // Host reset in word `word` of an input packet
  task automatic host_input_reset_event(int word);
    int base;
    base = host_words_sent;
    send_config();
    wait (host_words_sent >= base + word);
    @(posedge clk_host);
    at_random_phase(host_period);
    reset_pulse(RESET_HOST);
    recover(RESET_HOST);
  endtask

  // Host reset after word `word` of a result packet, optionally with the
  // sink holding the next beat
  task automatic wait_result_words(int count);
    do begin
      @(posedge clk_host);
      #2;
    end while (result_beat != count - 1);
  endtask

  task automatic host_output_reset_event(int word, bit stall);
    wait_result_words(word + 1);
    if (stall) begin
      sink_hold = 1'b1;
      repeat (3) @(posedge clk_host);
    end
    at_random_phase(host_period);
    reset_pulse(RESET_HOST);
    sink_hold = 1'b0;
    recover(RESET_HOST);
  endtask

  // Core reset a number of core cycles after a record's last sample
  task automatic core_record_reset_event(real cycles);
    int seen = records_ended;
    wait (records_ended > seen);
    #(cycles * core_period);
    at_random_phase(core_period);
    reset_pulse(RESET_CORE);
    recover(RESET_CORE);
  endtask

  // Core reset in word `word` of an input packet
  task automatic core_input_reset_event(int word);
    int base;
    base = host_words_sent;
    send_config();
    wait (host_words_sent >= base + word);
    at_random_phase(host_period);
    reset_pulse(RESET_CORE);
    wait_input_sent(100000.0);
    recover(RESET_CORE);
  endtask

  // Core reset while the sink holds a result half sent
  task automatic core_stalled_sink_event();
    wait_result_words(3);
    sink_hold = 1'b1;
    repeat (2) @(posedge clk_host);
    at_random_phase(host_period);
    reset_pulse(RESET_CORE);
    #(1000.0);
    sink_hold = 1'b0;
    recover(RESET_CORE);
  endtask

  // One CONFIG packet
  task automatic send_register(logic [7:0] address, logic [31:0] value);
    host_queue.push_back({1'b0, PKT_CONFIG, 20'd0, address});
    host_queue.push_back({1'b1, value});
  endtask

  // Host reset while the sink refuses the first word of a result. The host
  // resets of these events fall between clk_host edges, since a reset on
  // the monitor's sampling edge races the port's own reset.
  task automatic host_offered_reset_event();
    // tready is set a cycle ahead, so the hold is kept only if no word
    // passed in that cycle
    forever begin
      wait_records(1);
      @(posedge clk_host);
      #2;
      sink_hold = 1'b1;
      @(posedge clk_host);
      #2;
      if (packet.size() == 0) begin
        break;
      end
      sink_hold = 1'b0;
      wait (packet.size() == 0);
    end
    while (!m_axis_tvalid) begin
      @(posedge clk_host);
      #2;
    end
    offered_word = m_axis_tdata;
    offered_due  = 1'b1;
    #($urandom_range(17, 1) + 0.5);
    $display("%0.1f ns: rst_host_n with %08h offered and not taken", $realtime, offered_word);
    reset_pulse_for(RESET_HOST, 4.0 * aon_period + $urandom_range(700));
    sink_hold = 1'b0;
    recover(RESET_HOST);
    if (offered_due) begin
      fail($sformatf("no packet after the host reset that found %08h offered", offered_word));
      offered_due = 1'b0;
    end
  endtask

  // Host reset 1 to 15 ns after the sink took the last word of a record
  // packet, with the next packet's first word offered. Record output must
  // be on.
  task automatic host_record_reset_event();
    int  target;
    bit  taken;
    realtime edge_time;
    target = records_seen + $urandom_range(2, 20);
    wait (records_seen >= target);
    for (int attempt = 0; attempt < 8; attempt++) begin
      do begin
        @(negedge clk_host);
        taken = m_axis_tvalid && m_axis_tready && m_axis_tlast && packet.size() == 16 &&
                packet[0][31:28] == OUT_RECORD;
        @(posedge clk_host);
        edge_time = $realtime;
      end while (!taken);
      #0.5;
      if (m_axis_tvalid) begin
        offered_word = m_axis_tdata;
        offered_due  = 1'b1;
        #($urandom_range(13) + ($urandom_range(998) + 1) / 1000.0 + 0.5);
        $display("%0.1f ns: rst_host_n %0.1f ns after record packet %08h ended, %08h offered",
                 $realtime, $realtime - edge_time, packet.size() > 0 ? packet[0] : record_header, offered_word);
        reset_pulse(RESET_HOST);
        recover(RESET_HOST);
        if (offered_due) begin
          fail($sformatf("no packet after the host reset that found %08h offered", offered_word));
          offered_due = 1'b0;
        end
        return;
      end
    end
    fail("no record packet was followed at once by another word, so no host reset was placed");
  endtask

  // Core reset while the sink holds off record output. The cut record
  // packet must end with 0xF0000001 right after its last word in the FIFO.
  task automatic core_stalled_record_event(output bit cut);
    int      position;
    int      seen;
    int      idle;
    int      cut_words;
    int      words;
    bit      valid;
    bit      ready;
    bit      last;
    bit      closed;
    logic [31:0] data;
    logic [31:0] header;
    realtime stall;
    realtime length;
    realtime after;

    // 4 to 24 record packets into an output
    send_register(REG_RECORD_EVERY, 32'd1);
    wait_input_sent(100000.0);
    position = $urandom_range(4, 24);
    do begin
      seen = records_seen;
      wait (records_seen > seen);
    end while (int'(record_header[27]) * 32 + int'(record_header[24:20]) != position - 1);

    stall  = $urandom_range(6000, 2000);
    length = 4.0 * aon_period + $urandom_range(300);
    after  = $urandom_range(1000, (stall - length - 300.0 < 5000.0) ? int'(stall - length - 300.0) : 5000);
    sink_hold = 1'b1;
    #(stall - length - after);
    $display("%0.1f ns: rst_core_n for %0.0f ns in a %0.0f ns sink stall, %0d record packets into an output",
             $realtime, length, stall, position);
    reset_pulse_for(RESET_CORE, length);
    #(after);
    sink_stall = 0;
    sink_hold  = 1'b0;

    // words of the cut packet, then the abort word
    idle      = 0;
    closed    = 1'b0;
    cut_words = -1;
    header    = '0;
    words     = 0;
    while (idle < 8 && !closed) begin
      @(negedge clk_host);
      valid = m_axis_tvalid;
      ready = m_axis_tready;
      data  = m_axis_tdata;
      last  = m_axis_tlast;
      @(posedge clk_host);
      #2;
      if (valid && ready) begin
        idle = 0;
        words++;
        closed = (data == ABORT_CORE_RESET && last);
      end
      else begin
        idle++;
      end
      if (packet.size() > 0) begin
        cut_words = packet.size();
        header    = packet[0];
      end
      else if (!closed) begin
        cut_words = -1;
      end
    end
    if (!closed && cut_words > 0) begin
      fail($sformatf("record packet %08h cut by rst_core_n after %0d words: no 0xF0000001 within 8 host cycles of its last word",
                     header, cut_words));
    end
    else if (!closed) begin
      $display("%0.1f ns: the core reset cut no packet (%0d words after the stall)", $realtime, words);
    end
    cut        = closed || cut_words > 0;
    sink_stall = 20;
    recover(RESET_CORE);
  endtask

  // Core reset in record output with the output FIFO full and the sink held
  // until results of new records wait behind the cut packet. The abort word
  // needs a free entry like any other word, so no word may be lost or
  // passed, and the results must leave whole once the sink resumes. They
  // leave long after their records, so the match window is off.
  task automatic core_full_fifo_reset_event(output bit cut);
    int  seen;
    int  base;
    real window;
    send_register(REG_RECORD_EVERY, 32'd1);
    wait_input_sent(100000.0);
    seen = records_seen;
    wait (records_seen > seen + 2);
    sink_hold = 1'b1;
    #(1000.0 + $urandom_range(1000));
    base   = cut_packets;
    window = match_window;
    match_window = 0.0;
    $display("%0.1f ns: rst_core_n in record output with the output FIFO full", $realtime);
    reset_pulse(RESET_CORE);
    recover(RESET_CORE);
    #(typical_latency * core_period + 2000.0);
    $display("%0.1f ns: sink released with results waiting", $realtime);
    sink_hold = 1'b0;
    wait_records(4);
    cut          = (cut_packets > base);
    match_window = window;
  endtask

  // Aon reset in mid-traffic, then a stop request in its first cycle after
  task automatic aon_reset_event();
    bit stopped;
    wait_records(1);
    #($urandom_range(5000));
    reset_pulse(RESET_AON);
    stop_domain(1, stopped);
    #(2000.0);
    restart_domain(1);
    wait_records(2);
  endtask

  task automatic together_event();
    int mask;
    mask = 0;
    while (mask == 0 || mask == RESET_CORE || mask == RESET_ADC || mask == RESET_HOST || mask == RESET_AON) begin
      mask = $urandom_range(15);
    end
    #($urandom_range(20000) + 0.5);
    $display("%0.1f ns: resets together:%s", $realtime, reset_names(mask));
    reset_pulse(mask);
    if (mask & RESET_ADC) begin
      #(40.0 * adc_period);
    end
    recover(mask);
  endtask

  // Core and host resets together in record output with the output FIFO
  // full, the host reset released first. The FIFO is cleared, so the output
  // must start with 0xF0000002 and go on with whole packets, with no abort
  // word for the cut packet.
  task automatic together_staggered_event();
    int seen;
    send_register(REG_RECORD_EVERY, 32'd1);
    wait_input_sent(100000.0);
    seen = records_seen;
    wait (records_seen > seen + 2);
    sink_hold = 1'b1;
    #(500.0 + $urandom_range(500));
    $display("%0.1f ns: rst_core_n and rst_host_n in record output, rst_host_n released first", $realtime);
    reset_assert_time = $realtime;
    last_io_reset     = reset_assert_time;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    core_resets++;
    core_resets_pending++;
    core_reset_seen = 1'b1;
    host_reset_seen = 1'b1;
    excuse_from(reset_assert_time, RESET_CORE | RESET_HOST);
    #(4.0 * aon_period);
    sink_hold  = 1'b0;
    rst_host_n = 1'b1;
    #(1000.0 + $urandom_range(2000));
    rst_core_n = 1'b1;
    reset_release_time = $realtime;
    recover(RESET_CORE | RESET_HOST);
  endtask

  // Resets of all domains after single-word packets of an unknown type.
  // The input FIFO may still hold them, and they must not reach the core
  // after the resets, so the next result reports no input error.
  task automatic stale_input_event(int count);
    for (int i = 0; i < count; i++) begin
      host_queue.push_back({1'b1, 4'h3, 28'(i)});
    end
    last_error_sent = $realtime;
    wait_input_sent(100000.0);
    last_error_sent = $realtime;
    #($urandom_range(400) + 0.5);
    $display("%0.1f ns: resets of all domains after %0d error packets", $realtime, count);
    reset_pulse(RESET_CORE | RESET_ADC | RESET_HOST | RESET_AON);
    clean_status_due = 1'b1;
    #(40.0 * adc_period);
    recover(RESET_CORE | RESET_ADC | RESET_HOST);
    if (clean_status_due) begin
      fail("no result after the resets of all domains");
    end
  endtask

  task automatic run_resets();
    int core_points[$];
    bit cut;
    tracked    = 1'b1;
    check_tracked_case();
    match_window = 1500.0;
    set_excuse_window();
    sink_stall = 20;
    source_gap = 10;
    deadline   = 1.0e6 * (avg_count + 4);
    start_up();
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(3);

    $display("%0.1f ns: ADC resets", $realtime);
    for (int i = 0; i < 8; i++) begin
      adc_reset_event(i == 7 ? -1 : (i < 3 ? i : (i == 3 ? 255 : 506 + i - 1)));
    end
    for (int i = 0; i < 3; i++) begin
      adc_written_reset_event();
    end

    $display("%0.1f ns: ADC resets around the last word of a record", $realtime);
    adc_reset_sweep();

    $display("%0.1f ns: records at ADC reset release", $realtime);
    for (int i = 0; i < 2; i++) begin
      release_done    = 1'b0;
      release_request = 1'b1;
      wait (release_done);
      wait_records(2);
    end

    $display("%0.1f ns: host resets", $realtime);
    for (int word = 0; word < 4; word++) begin
      host_input_reset_event(word);
    end
    for (int word = 0; word < terms + 2; word += 2) begin
      host_output_reset_event(word, 1'b0);
      if (word + 1 < terms + 2) begin
        host_output_reset_event(word + 1, 1'b1);
      end
    end

    $display("%0.1f ns: core resets", $realtime);
    core_points = '{5, 60, 300, 500};
    for (int d = 16; d >= 0; d -= 2) begin
      core_points.push_back(int'(typical_latency) - d);
    end
    foreach (core_points[i]) begin
      core_record_reset_event(real'(core_points[i]));
    end
    core_input_reset_event(0);
    core_input_reset_event(1);
    core_stalled_sink_event();

    $display("%0.1f ns: output packets at resets", $realtime);
    host_offered_reset_event();
    send_register(REG_RECORD_EVERY, 32'd1);
    host_record_reset_event();
    cut = 1'b0;
    for (int attempt = 0; attempt < 3 && !cut; attempt++) begin
      core_stalled_record_event(cut);
    end
    if (!cut) begin
      fail("three core resets in stalled record output cut no packet");
    end
    cut = 1'b0;
    for (int attempt = 0; attempt < 3 && !cut; attempt++) begin
      core_full_fifo_reset_event(cut);
    end
    if (!cut) begin
      fail("three core resets with the output FIFO full cut no packet");
    end

    $display("%0.1f ns: aon resets", $realtime);
    aon_reset_event();
    aon_reset_event();

    $display("%0.1f ns: resets together", $realtime);
    for (int i = 0; i < 6; i++) begin
      together_event();
    end
    together_staggered_event();
    stale_input_event(12);
    stale_input_event(11);

    wait_records(3);
    drain_tracked(200000.0);
    print_tracking();
    print_stop_figures();
  endtask

  // --------------------------------------------------------------------------
  // Stops
  // --------------------------------------------------------------------------

  bit host_stops_done = 1'b0;
  int sleeps_done     = 0;

  // Tallies of a tracked run, one name and value a line. A record passed
  // over with no status count, which a reset excused, is a reset loss.
  function automatic void print_stop_figures();
    string domains[2] = '{"core", "host"};
    $display("%s records_counted %0d", test_name, records_ended);
    $display("%s records_completed %0d", test_name, completed);
    $display("%s records_aborted %0d", test_name, aborted_total);
    $display("%s records_skipped %0d", test_name, skipped_total);
    $display("%s records_lost %0d", test_name, lost);
    $display("%s records_duplicated %0d", test_name, duplicated);
    $display("%s records_corrupted %0d", test_name, corrupted);
    $display("%s records_reset_lost %0d", test_name, reset_lost);
    $display("%s records_open %0d", test_name, records_ended - track_next);
    $display("%s adc_sleeps %0d", test_name, sleeps_done);
    foreach (domains[d]) begin
      $display("%s restarts_%s %0d", test_name, domains[d], stops_done[d]);
      if (stops_done[d] > 0) begin
        $display("%s restart_%s_worst_aon_cycles %0d", test_name, domains[d], restart_worst[d]);
        $display("%s restart_%s_best_aon_cycles %0d", test_name, domains[d], restart_best[d]);
      end
    end
  endfunction

  // Two of the stops also pulse rst_host_n while the host clock is off. The
  // domain must stay in reset until the clock restarts, so the ports stay idle.
  task automatic host_stopper(int count);
    bit stopped;
    for (int i = 0; i < count; i++) begin
      #($urandom_range(30000, 5000));
      stop_domain(1, stopped);
      #($urandom_range(15000, 500));
      if (stopped && (i == 2 || i == count - 1)) begin
        $display("%0.1f ns: rst_host_n in a host stop", $realtime);
        reset_pulse(RESET_HOST);
        #($urandom_range(3000, 1000));
      end
      restart_domain(1);
    end
    host_stops_done = 1'b1;
  endtask

  // Triggers are held while capture may be paused, because a trigger that
  // capture ignores is counted nowhere.
  task automatic core_stop_event();
    bit stopped;
    if ($urandom_range(1)) begin
      wait (!adc_idle);
      #($urandom_range(6000));
    end
    hold_triggers = 1'b1;
    stop_domain(0, stopped);
    #($urandom_range(12000, 300));
    restart_domain(0);
    #(20.0 * adc_period + 2.0 * aon_period);
    hold_triggers = 1'b0;
  endtask

  task automatic adc_sleep_event(int at, real off_time);
    sleep_at      = at;
    sleep_run     = $urandom_range(20, 8);
    sleep_done    = 1'b0;
    sleep_request = 1'b1;
    wait (adc_asleep);
    #(off_time);
    wake_sleep_edge = $urandom_range(3);
    wake_triggers   = 0;
    wake_permit     = 1'b1;
    wait (sleep_done);
    sleeps_done++;
  endtask

  task automatic core_stop_in_sleep_event();
    bit stopped;
    hold_triggers = 1'b1;
    sleep_at      = -1;
    sleep_run     = 8;
    sleep_done    = 1'b0;
    sleep_request = 1'b1;
    wait (adc_asleep);
    stop_domain(0, stopped);
    #(3000.0);
    restart_domain(0);
    #(1000.0);
    wake_sleep_edge = 1;
    wake_triggers   = 0;
    wake_permit     = 1'b1;
    wait (sleep_done);
    sleeps_done++;
    #(20.0 * adc_period);
    hold_triggers = 1'b0;
  endtask

  task automatic aon_reset_in_stop_event();
    bit stopped;
    hold_triggers = 1'b1;
    wait (adc_idle);
    stop_domain(0, stopped);
    stop_domain(1, stopped);
    #(2000.0);
    rst_aon_n = 1'b0;
    #(2.0 * aon_period);
    if (pm_core_stop_ack || pm_host_stop_ack) begin
      fail("stop acknowledge still high in rst_aon_n");
    end
    pm_core_stop_req = 1'b0;
    pm_host_stop_req = 1'b0;
    #(2.0 * aon_period);
    rst_aon_n = 1'b1;
    #(8.0 * aon_period);
    if (pm_core_stop_ack || pm_host_stop_ack) begin
      fail("stop acknowledge high after rst_aon_n");
    end
    #(20.0 * adc_period);
    hold_triggers = 1'b0;
  endtask

  // ADC sleep inside record `position` of an average. The records not cut
  // since the last matched result give the position, because nothing is
  // skipped while triggers run freely at 100 kHz. Run in order from position
  // 0, the events cut one average four times, and its result must still come
  // after exactly N whole records, so every abort kept the earlier sum.
  task automatic sleep_in_average_event(int position);
    int whole;
    int at;
    do begin
      wait_records(1);
      whole = 0;
      for (int q = track_next; q < records_ended; q++) begin
        whole += !record_cut[q];
      end
    end while (whole % avg_count != position);
    at = 1 + position * (RECORD_LENGTH / avg_count) + $urandom_range(RECORD_LENGTH / avg_count - 2);
    $display("%0.1f ns: ADC sleep at sample %0d of record %0d of an average", $realtime, at, position);
    adc_sleep_event(at, $urandom_range(3000, 200));
  endtask

  // ADC sleep inside the first record of an average, then the case's CONFIG
  // packets while the ADC sleeps and triggers are held. The aborted record
  // leaves no average in progress, so the core is quiet and must take the
  // packets before the triggers resume. The sleep falls at sample 40 or
  // later, so that the phase chain has begun the record's axis and must
  // drop it at the abort to become idle.
  task automatic sleep_config_event();
    int      whole;
    int      at;
    int      cut;
    realtime limit;
    do begin
      wait_records(1);
      whole = 0;
      for (int q = track_next; q < records_ended; q++) begin
        whole += !record_cut[q];
      end
    end while (whole % avg_count != 0);
    at = $urandom_range(500, 40);
    $display("%0.1f ns: ADC sleep at sample %0d of the first record of an average, CONFIG packets in the sleep",
             $realtime, at);
    sleep_at      = at;
    sleep_run     = $urandom_range(20, 8);
    sleep_done    = 1'b0;
    sleep_request = 1'b1;
    wait (adc_asleep);
    hold_triggers = 1'b1;
    send_config();
    wait_input_sent(20000.0);
    #($urandom_range(3000, 1000));
    wake_sleep_edge = $urandom_range(3);
    wake_triggers   = 0;
    wake_permit     = 1'b1;
    wait (sleep_done);
    sleeps_done++;

    cut   = records_ended - 1;
    limit = $realtime + (avg_count + 3) * trigger_spacing * adc_period + 20000.0;
    hold_triggers = 1'b0;
    while (track_next <= cut && $realtime < limit) begin
      #(500.0);
    end
    if (track_next <= cut) begin
      fail($sformatf("no result after record %0d, aborted by an ADC sleep in which CONFIG packets were sent", cut));
    end
    else if (result_skips[result_skips.size() - 1] != 0) begin
      fail($sformatf("result after CONFIG packets sent in an ADC sleep counts %0d skipped triggers, the packets must be taken before the triggers resume",
                     result_skips[result_skips.size() - 1]));
    end
  endtask

  // Input during a core stop: with clk_core stopped the core takes nothing,
  // so the port takes 18 words (16 in the input FIFO and 2 in the port,
  // interface section 6) and holds s_axis_tready low until the restart.
  task automatic core_stop_input_event();
    bit stopped;
    int base;
    int low;
    int cycles;
    int whole;
    // at an average boundary, so that the packets are taken at once after
    // the restart and no trigger meets them waiting
    do begin
      wait_records(1);
      whole = 0;
      for (int q = track_next; q < records_ended; q++) begin
        whole += !record_cut[q];
      end
    end while (whole % avg_count != 0);
    hold_triggers = 1'b1;
    // and with the core quiet, so that a running core would take them all
    wait (track_next >= records_ended);
    #(2000.0);
    stop_domain(0, stopped);
    base = host_words_sent;
    for (int i = 0; i < 24; i++) begin
      host_queue.push_back({1'b1, PKT_NULL, 28'd0});
    end
    low    = 0;
    cycles = 0;
    while (low < 40 && cycles < 3000 && host_queue.size() > 0) begin
      @(posedge clk_host);
      #2;
      low = s_axis_tready ? 0 : low + 1;
      cycles++;
    end
    $display("%0.1f ns: %0d NULL packets taken while clk_core is stopped", $realtime, host_words_sent - base);
    if (stopped && host_words_sent - base != 18) begin
      fail($sformatf("s_axis took %0d words while clk_core was stopped, expected 18 (16 in the input FIFO and 2 in the port)",
                     host_words_sent - base));
    end
    restart_domain(0);
    wait_input_sent(100000.0);
    #(20.0 * adc_period + 2.0 * aon_period);
    hold_triggers = 1'b0;
  endtask

  task automatic run_stops();
    int order[$];
    tracked    = 1'b1;
    check_tracked_case();
    sink_stall = 20;
    source_gap = 10;
    deadline   = 4.0e6;
    start_up();
    traffic_on = 1'b1;
    fork
      adc_tracked();
      host_stopper(12);
    join_none
    wait_records(2);

    for (int i = 0; i < 12; i++) begin
      order.push_back(0);
      order.push_back(1);
    end
    order.shuffle();
    foreach (order[i]) begin
      wait_records(1);
      #($urandom_range(4000));
      if (order[i] == 0) begin
        core_stop_event();
      end
      else begin
        adc_sleep_event($urandom_range(1) ? int'($urandom_range(511, 1)) : -1, $urandom_range(8000, 200));
      end
    end
    if (avg_count > 1) begin
      for (int position = 0; position < avg_count; position++) begin
        sleep_in_average_event(position);
      end
    end
    wait_records(1);
    core_stop_in_sleep_event();
    wait (host_stops_done);
    wait_records(1);
    core_stop_input_event();
    wait_records(1);
    aon_reset_in_stop_event();
    sleep_config_event();
    wait_records(3);
    drain_tracked(200000.0);
    print_tracking();
    $display("stops core %0d host %0d adc %0d", stops_done[0], stops_done[1], sleeps_done);
    print_stop_figures();
  endtask

  // --------------------------------------------------------------------------
  // Wake-up with the core stopped
  // --------------------------------------------------------------------------

  // Triggers on the first clk_adc edges after wake-up, while the core is
  // stopped, must not start a record: such a record would show up as an
  // abort, a skip or an extra result in the strict count that follows.
  task automatic wake_event(int sleep_edge, int triggers);
    bit stopped;
    hold_triggers = 1'b1;
    wait (adc_idle);
    stop_domain(0, stopped);
    sleep_at      = -1;
    sleep_run     = $urandom_range(12, 8);
    sleep_done    = 1'b0;
    sleep_request = 1'b1;
    wait (adc_asleep);
    #($urandom_range(3000, 500));
    wake_sleep_edge = sleep_edge;
    wake_triggers   = triggers;
    wake_permit     = 1'b1;
    wait (sleep_done);
    sleeps_done++;
    #(100.0 * adc_period);
    restart_domain(0);
    #(20.0 * adc_period + 2.0 * aon_period);
    hold_triggers = 1'b0;
  endtask

  // Sleep first and stop the core while clk_adc is stopped, so that the pause
  // synchronizer still holds the low reads from before the sleep at wake-up
  task automatic wake_after_late_stop_event(int sleep_edge, int triggers);
    bit stopped;
    hold_triggers = 1'b1;
    wait (adc_idle);
    sleep_at      = -1;
    sleep_run     = $urandom_range(12, 8);
    sleep_done    = 1'b0;
    sleep_request = 1'b1;
    wait (adc_asleep);
    stop_domain(0, stopped);
    #($urandom_range(2000, 200));
    wake_sleep_edge = sleep_edge;
    wake_triggers   = triggers;
    wake_permit     = 1'b1;
    wait (sleep_done);
    sleeps_done++;
    #(100.0 * adc_period);
    restart_domain(0);
    #(20.0 * adc_period + 2.0 * aon_period);
    hold_triggers = 1'b0;
  endtask

  task automatic run_wake();
    tracked    = 1'b1;
    check_tracked_case();
    sink_stall = 20;
    deadline   = 1.5e6;
    start_up();
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_records(2);
    wake_event(0, 16);
    wait_records(2);
    wake_event(1, 16);
    wait_records(2);
    wake_event(2, 4);
    wait_records(2);
    wake_event(0, 1);
    wait_records(2);
    wake_after_late_stop_event(0, 16);
    wait_records(2);
    wake_after_late_stop_event(1, 16);
    wait_records(2);
    wake_after_late_stop_event(3, 8);
    wait_records(3);
    drain_tracked(200000.0);
    print_tracking();
    print_stop_figures();
  endtask

  // --------------------------------------------------------------------------
  // Reconfiguration while running
  // --------------------------------------------------------------------------

  // A step is sent while triggers run at 100 kHz, inside record 0 to N - 1 of
  // an average or in the gap after its last record, and must be taken within
  // the average in progress, its result and the step's own words. Worst case
  // the packet reaches the core just after an average's first start word.
  // The average then ends N - 1 trigger periods and one record (8.2 us)
  // later, within N trigger periods of the send. Its result leaves the core
  // within the specification's 700 core cycles, which holds stage 1, stage 2
  // and the packer (616). The input FIFO then frees and the remaining words
  // of the step pass at one per host cycle, well within 64 host cycles with
  // the synchronizers. At N = 4 this is 40.0 + 8.75 + 1.28 = 50.0 us.
  realtime step_bound = 0.0;

  task automatic wait_record_start(int record, realtime offset);
    while (records_driven <= record || record_start[record] == 0.0) begin
      @(posedge clk_adc);
    end
    if ($realtime > record_start[record] + offset) begin
      fail($sformatf("bench missed its send time in record %0d", record));
    end
    else begin
      #(record_start[record] + offset - $realtime);
    end
  endtask

  task automatic send_step(int first, int count, output realtime accepted);
    realtime sent = $realtime;
    send_packets(first, count);
    while (host_queue.size() > 0 && $realtime - sent < step_bound) begin
      @(posedge clk_host);
    end
    accepted = $realtime;
    if (host_queue.size() > 0) begin
      fail($sformatf("step %0d: s_axis_tready took %0d of %0d words within %0.0f ns",
                     step_number, count - host_queue.size(), count, step_bound));
      finish_run();
    end
    else begin
      $display("%0.1f ns: step %0d taken after %0.0f ns (bound %0.0f)", $realtime, step_number,
               accepted - sent, step_bound);
    end
  endtask

  // RUN value that a step leaves, -1 when it does not write RUN
  function automatic int step_run(int first, int count);
    int run   = -1;
    int start = first;
    for (int i = first; i < first + count; i++) begin
      if (packet_words[i][32]) begin
        if (i - start == 1 && packet_words[start][31:28] == PKT_CONFIG &&
            packet_words[start][7:0] == REG_RUN) begin
          run = int'(packet_words[i][0]);
        end
        start = i + 1;
      end
    end
    return run;
  endfunction

  task automatic wait_steady_result();
    int seen;
    seen = reconfig_results;
    while (reconfig_results == seen || step_state != STEADY) begin
      @(posedge clk_host);
    end
  endtask

  task automatic run_reconfig();
    int      step_count;
    int      first;
    int      run;
    int      settings;
    int      position;
    int      average_first;
    int      target;
    realtime period;
    string   place;

    period     = trigger_spacing * adc_period;
    step_count = (params.size() > 11) ? params[11] : 0;
    settings   = 1;
    first      = early_words;
    run        = 1;
    if (step_count == 0 || params.size() != 12 + step_count || avg_count < 2 || record_every != 0) begin
      fail("reconfig needs a case with N > 1, no record output and its steps in params.hex");
      finish_run();
    end
    for (int s = 0; s < step_count; s++) begin
      if (step_run(first, params[12 + s]) == 0) begin
        run = 0;
      end
      else begin
        run = 1;
        settings++;
      end
      first += params[12 + s];
    end
    if (first != packet_words.size() || settings != expected_result_start.size() || run != 1) begin
      fail($sformatf("reconfig case: %0d step words and %0d settings for %0d input words and %0d results",
                     first - early_words, settings, packet_words.size(), expected_result_start.size()));
      finish_run();
    end

    reconfig_mode = 1'b1;
    final_next    = avg_count - 1;
    sink_stall    = 10;
    step_bound    = avg_count * period + 700.0 * core_period + 64.0 * host_period;
    deadline      = 300000.0 + (step_count + 3) * 4.0 * avg_count * period;
    start_up();
    traffic_on = 1'b1;
    fork
      adc_tracked();
    join_none
    wait_steady_result();

    first = early_words;
    for (int s = 0; s < step_count; s++) begin
      step_number = s + 1;
      if (step_state == STOPPED) begin
        // restart two trigger periods after the last result, inside a record
        // whose start word meets RUN = 0, so the next record starts the average
        #(2.0 * period);
        target = records_driven;
        wait_record_start(target, 1000.0 + $urandom_range(2000));
        restart_first = target + 1;
        setting       = setting + 1;
        step_state    = STARTED;
        $display("%0.1f ns: step %0d in record %0d while stopped", $realtime, step_number, target);
        send_step(first, params[12 + s], step_accepted);
        wait_steady_result();
      end
      else begin
        position = s % (avg_count + 1);
        wait_steady_result();
        average_first = final_next - avg_count + 1;
        if (position == 0) begin
          average_first += avg_count;
        end
        if (position < avg_count) begin
          target = average_first + position;
          wait_record_start(target, 1000.0 + $urandom_range(6000));
        end
        else begin
          target = average_first + avg_count - 1;
          wait_record_start(target, RECORD_LENGTH * adc_period + 900.0);
        end
        step_boundary = average_first + avg_count - 1;
        step_stops    = (step_run(first, params[12 + s]) == 0);
        setting_next  = setting + 1;
        step_state    = PENDING;
        place = (position < avg_count) ? $sformatf("in record %0d of", position) : "after";
        place = $sformatf("%s the average ending with record %0d", place, step_boundary);
        if (step_stops) begin
          place = {place, ", RUN = 0"};
        end
        $display("%0.1f ns: step %0d %s", $realtime, step_number, place);
        if (step_stops) begin
          send_step(first, params[12 + s], stop_accepted);
          while (step_state != STOPPED) begin
            @(posedge clk_host);
          end
        end
        else begin
          send_step(first, params[12 + s], step_accepted);
          wait_steady_result();
        end
      end
      first += params[12 + s];
    end
    wait_steady_result();
    $display("reconfig: %0d steps, %0d results, latency_cycles %0d", step_count, reconfig_results,
             int'($ceil(latency_worst)));
  endtask

  // --------------------------------------------------------------------------
  // Test clock
  // --------------------------------------------------------------------------

  // test_mode is high from time zero and the functional clocks never start,
  // so every domain runs only if its root mux passes clk_test. Records and
  // results run with scan_en low, as in a scan capture cycle, and the stop
  // handshakes follow in shift mode, where the sequencer runs on clk_test.
  bit test_clock_on = 1'b0;

  initial begin
    wait (test_clock_on);
    forever begin
      #(test_period / 2.0);
      clk_test = ~clk_test;
    end
  end

  task automatic test_tick();
    @(posedge clk_test);
    #1;
  endtask

  // One input beat, held until its handshake
  task automatic test_beat(logic [32:0] word);
    bit ready;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = word[31:0];
    s_axis_tlast  = word[32];
    do begin
      @(negedge clk_test);
      ready = s_axis_tready;
      test_tick();
    end while (!ready);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic test_output_monitor();
    bit          valid;
    bit          ready;
    logic [31:0] data;
    bit          last;
    forever begin
      @(negedge clk_test);
      valid = m_axis_tvalid;
      ready = m_axis_tready;
      data  = m_axis_tdata;
      last  = m_axis_tlast;
      @(posedge clk_test);
      if (valid && $isunknown({data, last})) begin
        fail("m_axis beat has unknown bits");
      end
      if (valid && ready) begin
        packet.push_back(data);
        if (last) begin
          take_packet($realtime);
          packet = {};
        end
      end
      #1;
      m_axis_tready = ($urandom_range(99) >= sink_stall);
    end
  endtask

  task automatic test_records();
    for (int r = 0; r < record_count; r++) begin
      for (int i = 0; i < trigger_spacing; i++) begin
        test_tick();
        adc_trigger = (i == 0);
        adc_data    = (i < RECORD_LENGTH) ? sample(r, i) : 24'($urandom);
      end
    end
    test_tick();
    adc_trigger = 1'b0;
  endtask

  // Stop and restart of one domain, counted in clk_test cycles
  task automatic test_stop(int domain);
    string name;
    int    rise;
    int    fall;
    name = (domain == 0) ? "core" : "host";
    test_tick();
    if (domain == 0) pm_core_stop_req = 1'b1;
    else             pm_host_stop_req = 1'b1;
    rise = 0;
    while (!(domain == 0 ? pm_core_stop_ack : pm_host_stop_ack) && rise < 200) begin
      test_tick();
      rise++;
    end
    if (rise >= 200) begin
      fail($sformatf("%s stop not acknowledged within 200 clk_test cycles in shift mode", name));
      pm_core_stop_req = 1'b0;
      pm_host_stop_req = 1'b0;
      return;
    end
    repeat (20) test_tick();
    if (domain == 0) pm_core_stop_req = 1'b0;
    else             pm_host_stop_req = 1'b0;
    fall = 0;
    while ((domain == 0 ? pm_core_stop_ack : pm_host_stop_ack) && fall < 200) begin
      test_tick();
      fall++;
    end
    if (fall > 16) begin
      fail($sformatf("%s acknowledge fell %0d clk_test cycles after the request in shift mode (limit 16)",
                     name, fall));
    end
    $display("%0.1f ns: %s stop in shift mode, acknowledge rose after %0d and fell after %0d clk_test cycles",
             $realtime, name, rise, fall);
  endtask

  task automatic run_test_clock();
    test_mode  = 1'b1;
    scan_en    = 1'b0;
    sink_stall = 10;
    deadline   = (record_count + 4) * trigger_spacing * test_period +
                 packet_words.size() * 2.0 * test_period + 100000.0;
    fork
      begin
        #(deadline);
        fail($sformatf("watchdog: run %s passed its deadline of %0.0f ns", test_name, deadline));
        finish_run();
      end
    join_none

    // Resets act directly in test mode
    test_clock_on = 1'b1;
    monitor_on    = 1'b1;
    fork
      test_output_monitor();
    join_none
    repeat (8) test_tick();
    #(test_period / 4.0);
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    rst_host_n = 1'b1;
    rst_aon_n  = 1'b1;
    repeat (4) test_tick();

    // host_rx drops input through the first tlast after its reset
    test_beat({1'b1, PKT_NULL, 28'd0});
    for (int i = 0; i < early_words; i++) begin
      test_beat(packet_words[i]);
    end
    repeat (100) test_tick();

    test_records();
    wait_outputs(100000.0);

    scan_en = 1'b1;
    repeat (4) test_tick();
    test_stop(0);
    test_stop(1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    $display("run %s, case %s, seed %0d, clk_core %0.3f ns", test_name, case_name, seed, core_period);

    load_case();
    if (error_count > 0) begin
      finish_run();
    end

    case (test_name)
      "workload":         begin sink_stall = 10; run_workload(); end
      "capacity":         run_capacity();
      "records":          run_records();
      "steep":            begin
        sink_stall      = 25;
        source_gap      = 20;
        hold_last_beats = 1'b1;
        fork
          sink_hold_after(2);
        join_none
        run_ordered();
      end
      "errors":           run_errors();
      "basis_after_stop": begin
        if (split_record < 0) begin
          fail("basis_after_stop needs params.hex lines 4 and 5");
        end
        sink_stall = 10;
        run_ordered();
      end
      "resets":           run_resets();
      "stops":            run_stops();
      "wake":             run_wake();
      "reconfig":         run_reconfig();
      "test_clock":       run_test_clock();
      default:            fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
