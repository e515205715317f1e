// ----------------------------------------------------------------------------
// sram_gate_tb.sv
// Word-line and reset check of the SRAM port clock gates
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gate_tb;

  localparam int SEED          = 20;
  localparam int RANDOM_CYCLES = 6000;
  localparam int MAX_PRINTED   = 5;

  // Clock and reset
  logic clk     = 1'b0;
  logic clk_run = 1'b0;
  logic rst_n   = 1'b0;

  initial begin
    wait (clk_run);
    forever #6.25 clk = !clk;
  end

  // 512x32 wrapper
  logic        ram512_en0    = 1'b0;
  logic        ram512_we0    = 1'b0;
  logic [8:0]  ram512_addr0  = 9'd0;
  logic [31:0] ram512_wdata0 = 32'd0;
  logic [31:0] ram512_rdata0;
  logic        ram512_en1    = 1'b0;
  logic [8:0]  ram512_addr1  = 9'd0;
  logic [31:0] ram512_rdata1;

  cpa_sram_512x32 u_ram512 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .en0         (ram512_en0),
    .we0         (ram512_we0),
    .addr0       (ram512_addr0),
    .wdata0      (ram512_wdata0),
    .rdata0      (ram512_rdata0),
    .en1         (ram512_en1),
    .addr1       (ram512_addr1),
    .rdata1      (ram512_rdata1)
  );

  // 256x32 wrapper
  logic        ram256_en0    = 1'b0;
  logic        ram256_we0    = 1'b0;
  logic [3:0]  ram256_wmask0 = 4'hF;
  logic [7:0]  ram256_addr0  = 8'd0;
  logic [31:0] ram256_wdata0 = 32'd0;
  logic [31:0] ram256_rdata0;

  cpa_sram_256x32 u_ram256 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .en0         (ram256_en0),
    .we0         (ram256_we0),
    .wmask0      (ram256_wmask0),
    .addr0       (ram256_addr0),
    .wdata0      (ram256_wdata0),
    .rdata0      (ram256_rdata0)
  );

  // Ports: 0 and 1 of the 512x32 macro, 0 and 1 of the 256x32 macro
  string port_name [4] = '{"512x32 port 0", "512x32 port 1", "256x32 port 0", "256x32 port 1"};

  function automatic logic select_register(input int port);
    case (port)
      0:       return u_ram512.u_macro.csb0_reg;
      1:       return u_ram512.u_macro.csb1_reg;
      2:       return u_ram256.u_macro.csb0_reg;
      default: return u_ram256.u_macro.csb1_reg;
    endcase
  endfunction

  task automatic set_select_registers(input logic [3:0] value);
    u_ram512.u_macro.csb0_reg = value[0];
    u_ram512.u_macro.csb1_reg = value[1];
    u_ram256.u_macro.csb0_reg = value[2];
    u_ram256.u_macro.csb1_reg = value[3];
  endtask

  // Errors, counted by kind and port
  typedef enum int {HELD, UNKNOWN, NOT_CLEARED, LOST, WRONG_DATA, BASIS_PORT1, NO_CHECK} error_kind;

  int errors        = 0;
  int found [7][4];
  int reads_checked = 0;
  int accesses [3]  = '{0, 0, 0};
  int resets        = 0;

  task automatic fail(input error_kind kind, input int port, input string message);
    errors++;
    found[kind][port]++;
    if (found[kind][port] <= MAX_PRINTED) begin
      $display("FAIL %0.2f ns %s", $realtime, message);
    end
  endtask

  // Reference memories, loaded with the macros at the start
  logic [31:0] ram512_reference [512];
  logic [31:0] ram256_reference [256];
  int          seed = SEED;

  function automatic int draw(input int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  // Accesses registered at each rising edge
  logic        selected     [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        pending      [3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0] pending_data [3];
  logic        due          [3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0] due_data     [3];
  bit          armed             = 1'b0;
  bit          released          = 1'b0;
  bit          first_after_reset = 1'b0;
  bit          basis_cleared     = 1'b0;

  always @(posedge rst_n) begin
    released = 1'b1;
  end

  always @(posedge clk) begin
    armed             = 1'b1;
    first_after_reset = released;
    released          = 1'b0;

    for (int port = 0; port < 3; port++) begin
      due[port]      = pending[port];
      due_data[port] = pending_data[port];
      pending[port]  = 1'b0;
    end

    selected[0] = ram512_en0;
    selected[1] = ram512_en1;
    selected[2] = ram256_en0;
    selected[3] = 1'b0;

    // Reads first, so that they return the data before this edge's write
    if (ram512_en0 && !ram512_we0) begin
      pending[0]      = 1'b1;
      pending_data[0] = ram512_reference[ram512_addr0];
    end
    if (ram512_en1) begin
      pending[1]      = 1'b1;
      pending_data[1] = ram512_reference[ram512_addr1];
    end
    if (ram256_en0 && !ram256_we0) begin
      pending[2]      = 1'b1;
      pending_data[2] = ram256_reference[ram256_addr0];
    end

    if (ram512_en0 && ram512_we0) begin
      ram512_reference[ram512_addr0] = ram512_wdata0;
    end
    if (ram256_en0 && ram256_we0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (ram256_wmask0[byte_index]) begin
          ram256_reference[ram256_addr0][8*byte_index +: 8] = ram256_wdata0[8*byte_index +: 8];
        end
      end
    end

    accesses[0] += ram512_en0;
    accesses[1] += ram512_en1;
    accesses[2] += ram256_en0;
  end

  // Checks in each low phase
  // The macro keeps the word line of a port whose registered select is
  // asserted on while its clock is low, so a select registered at an edge
  // where the port was idle is a word line held without an access.
  always @(negedge clk) begin
    logic        value;
    logic [31:0] read_data;

    #1;
    if (armed) begin
      for (int port = 0; port < 3; port++) begin
        value = select_register(port);
        if (!selected[port] && value === 1'b0) begin
          fail(HELD, port, $sformatf("%s: word line held, select registered (csb_reg=0) at an idle edge",
                                     port_name[port]));
        end else if (!selected[port] && value !== 1'b1) begin
          fail(UNKNOWN, port, $sformatf("%s: select unknown (csb_reg=%b) at an idle edge, word line may be held",
                                        port_name[port], value));
        end else if (selected[port] && value !== 1'b0) begin
          fail(LOST, port, $sformatf("%s: access lost, csb_reg=%b after a selected edge", port_name[port], value));
        end
        if (first_after_reset && !selected[port] && value !== 1'b1) begin
          fail(NOT_CLEARED, port, $sformatf("%s: select not cleared by the first edge after reset (csb_reg=%b)",
                                            port_name[port], value));
        end
      end

      // The basis port 1 is never selected
      value = select_register(3);
      if (first_after_reset) begin
        basis_cleared = 1'b1;
      end
      if ((basis_cleared || first_after_reset) && value !== 1'b1) begin
        fail(BASIS_PORT1, 3, $sformatf("%s: tied-off port selected (csb_reg=%b)", port_name[3], value));
      end

      for (int port = 0; port < 3; port++) begin
        if (due[port]) begin
          case (port)
            0:       read_data = ram512_rdata0;
            1:       read_data = ram512_rdata1;
            default: read_data = ram256_rdata0;
          endcase
          reads_checked++;
          if (read_data !== due_data[port]) begin
            fail(WRONG_DATA, port, $sformatf("%s: read data %h, expected %h", port_name[port], read_data,
                                             due_data[port]));
          end
        end
      end
    end
  end

  // Stimulus
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    ram512_en0 = 1'b0;
    ram512_en1 = 1'b0;
    ram256_en0 = 1'b0;
    repeat (cycles) next_cycle();
  endtask

  // Core reset with the clock running
  // The select registers are overwritten in the last low phase of the
  // reset to stand for registers that came up at random, which only the
  // first edge after the reset can clear.
  task automatic core_reset(input int cycles, input logic [3:0] selects, input bit low_phase);
    if (low_phase) begin
      @(negedge clk);
      #2;
    end
    ram512_en0 = 1'b0;
    ram512_en1 = 1'b0;
    ram256_en0 = 1'b0;
    rst_n      = 1'b0;
    resets++;

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #2;
    set_select_registers(selects);
    #2;
    rst_n = 1'b1;
    next_cycle();
  endtask

  function automatic logic random_select();
    case (draw(3))
      0:       return 1'b0;
      1:       return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  // Bursts and gaps of random length on each port
  bit busy      [3] = '{1'b0, 1'b0, 1'b0};
  int remaining [3] = '{0, 0, 0};

  function automatic int run_length(input bit burst);
    int pick;
    pick = draw(100);
    if (burst) begin
      if (pick < 50) return 1;
      if (pick < 80) return 2 + draw(3);
      return 5 + draw(28);
    end
    if (pick < 30) return 0;
    if (pick < 70) return 1 + draw(3);
    if (pick < 95) return 4 + draw(37);
    return 100 + draw(301);
  endfunction

  function automatic int pick_address(input int depth);
    return draw(100) < 70 ? draw(32) : draw(depth);
  endfunction

  task automatic random_cycle();
    for (int port = 0; port < 3; port++) begin
      while (remaining[port] == 0) begin
        busy[port]      = !busy[port];
        remaining[port] = run_length(busy[port]);
      end
      remaining[port]--;
    end

    ram512_en0    = busy[0];
    ram512_we0    = draw(2);
    ram512_addr0  = pick_address(512);
    ram512_wdata0 = $random(seed);
    ram512_en1    = busy[1];
    ram512_addr1  = pick_address(512);
    ram256_en0    = busy[2];
    ram256_we0    = draw(2);
    ram256_wmask0 = draw(16);
    ram256_addr0  = pick_address(256);
    ram256_wdata0 = $random(seed);

    // Port 0 never writes the row that port 1 reads in the same cycle
    if (ram512_en0 && ram512_we0 && ram512_en1 && ram512_addr1 == ram512_addr0) begin
      ram512_addr1 = ram512_addr0 ^ 9'd1;
    end
    next_cycle();
  endtask

  initial begin
    // Power-up with the clock stopped and the select registers unknown
    for (int row = 0; row < 512; row++) begin
      ram512_reference[row]     = $random(seed);
      u_ram512.u_macro.mem[row] = ram512_reference[row];
    end
    for (int row = 0; row < 256; row++) begin
      ram256_reference[row]     = $random(seed);
      u_ram256.u_macro.mem[row] = ram256_reference[row];
    end
    set_select_registers(4'bxxxx);
    #20 rst_n = 1'b1;
    #5 clk_run = 1'b1;
    idle(3);

    // Single accesses between gaps
    ram512_en0 = 1'b1; ram512_we0 = 1'b1; ram512_addr0 = 9'd5; ram512_wdata0 = 32'h0505_a5a5;
    ram256_en0 = 1'b1; ram256_we0 = 1'b1; ram256_addr0 = 8'd5; ram256_wdata0 = 32'h5a5a_0505;
    ram256_wmask0 = 4'hF;
    next_cycle();
    idle(10);
    ram512_en0 = 1'b1; ram512_we0 = 1'b0;
    ram256_en0 = 1'b1; ram256_we0 = 1'b0;
    next_cycle();
    idle(10);
    ram512_en1 = 1'b1; ram512_addr1 = 9'd5;
    next_cycle();
    idle(10);

    // Bursts on both ports at once
    for (int i = 0; i < 16; i++) begin
      ram512_en0 = 1'b1; ram512_we0 = 1'b1; ram512_addr0 = i; ram512_wdata0 = $random(seed);
      ram512_en1 = 1'b1; ram512_addr1 = 16 + i;
      ram256_en0 = 1'b1; ram256_we0 = 1'b1; ram256_addr0 = i; ram256_wdata0 = $random(seed);
      ram256_wmask0 = draw(16);
      next_cycle();
    end

    // Reads straight after the writes, then writes straight after the reads
    for (int i = 0; i < 16; i++) begin
      ram512_en0 = 1'b1; ram512_we0 = 1'b0; ram512_addr0 = i;
      ram512_en1 = 1'b1; ram512_addr1 = 15 - i;
      ram256_en0 = 1'b1; ram256_we0 = 1'b0; ram256_addr0 = i;
      next_cycle();
    end
    for (int i = 0; i < 4; i++) begin
      ram512_en0 = 1'b1; ram512_we0 = 1'b1; ram512_addr0 = i; ram512_wdata0 = $random(seed);
      ram512_en1 = 1'b0;
      ram256_en0 = 1'b1; ram256_we0 = 1'b1; ram256_addr0 = i; ram256_wdata0 = $random(seed);
      next_cycle();
    end
    idle(2);

    // Ports taking turns, with and without a gap
    for (int i = 0; i < 12; i++) begin
      ram512_en0 = i % 2 == 0; ram512_we0 = i % 4 == 0; ram512_addr0 = 40 + i;
      ram512_wdata0 = $random(seed);
      ram512_en1 = i % 2 == 1; ram512_addr1 = 40 + i - 1;
      ram256_en0 = i % 3 == 0; ram256_we0 = i % 6 == 0; ram256_addr0 = 40 + i;
      next_cycle();
      if (i >= 6) idle(1);
    end

    // Long gap
    idle(300);

    // Reset straight after an access
    ram512_en0 = 1'b1; ram512_we0 = 1'b1; ram512_addr0 = 9'd7; ram512_wdata0 = 32'h0707_7070;
    ram512_en1 = 1'b1; ram512_addr1 = 9'd8;
    ram256_en0 = 1'b1; ram256_we0 = 1'b0; ram256_addr0 = 8'd9;
    next_cycle();
    core_reset(3, 4'b0000, 1'b0);
    idle(4);

    // Random traffic with resets among it
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if (cycle % 1200 == 600) begin
        core_reset(1 + draw(4), {random_select(), random_select(), random_select(), random_select()}, draw(2));
      end
      random_cycle();
    end
    idle(4);

    if (reads_checked == 0 || resets == 0) begin
      fail(NO_CHECK, 0, "no read or reset was checked");
    end
    $display("accesses %0d on 512x32 port 0, %0d on port 1, %0d on 256x32 port 0, reads checked %0d, resets %0d",
             accesses[0], accesses[1], accesses[2], reads_checked, resets);
    for (int port = 0; port < 4; port++) begin
      $display("%s: held %0d, unknown %0d, not cleared %0d, lost %0d, read data %0d, tied-off port %0d",
               port_name[port], found[HELD][port], found[UNKNOWN][port], found[NOT_CLEARED][port], found[LOST][port],
               found[WRONG_DATA][port], found[BASIS_PORT1][port]);
    end
    if (errors == 0) begin
      $display("SRAM GATE PASS");
    end else begin
      $display("SRAM GATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
