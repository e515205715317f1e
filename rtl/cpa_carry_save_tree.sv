// ----------------------------------------------------------------------------
// cpa_carry_save_tree.sv
// Carry-save reduction of many operands
// ----------------------------------------------------------------------------

module cpa_carry_save_tree #(
  parameter int WIDTH   = 32,
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  operand,
  output logic [OUTPUTS-1:0][WIDTH-1:0] partial
);

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  function automatic int rows_after(int levels);
    int rows;
    rows = INPUTS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // --------------------------------------------------------------------------
  // 3:2 compressor levels
  // --------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS   = rows_after(level - 1);
    localparam int GROUPS = ROWS / 3;

    logic [INPUTS-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = operand;
    end else begin : g_reduce
      for (genvar g = 0; g < GROUPS; g++) begin : g_compressor
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a        = g_level[level-1].rows[3*g];
        assign b        = g_level[level-1].rows[3*g + 1];
        assign c        = g_level[level-1].rows[3*g + 2];
        assign majority = (a & b) | (a & c) | (b & c);

        assign rows[2*g]     = a ^ b ^ c;
        assign rows[2*g + 1] = majority << 1;
      end

      for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
        assign rows[r - GROUPS] = g_level[level-1].rows[r];
      end

      for (genvar r = ROWS - GROUPS; r < INPUTS; r++) begin : g_unused
        assign rows[r] = '0;
      end
    end
  end

  assign partial = g_level[LEVELS].rows[OUTPUTS-1:0];

endmodule
