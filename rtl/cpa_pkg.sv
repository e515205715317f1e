// ----------------------------------------------------------------------------
// cpa_pkg.sv
// Block-wide sizes, register addresses and packet codes
// ----------------------------------------------------------------------------

package cpa_pkg;

  // Fit size
  localparam int FIT_TERMS    = 3;
  localparam int BASIS_MACROS = (FIT_TERMS + 1) / 2;

  // Register addresses
  localparam logic [7:0] REG_RUN          = 8'h00;
  localparam logic [7:0] REG_AVG_EXP      = 8'h01;
  localparam logic [7:0] REG_AXIS_SCALE   = 8'h02;
  localparam logic [7:0] REG_GRID_START   = 8'h03;
  localparam logic [7:0] REG_GRID_STEP    = 8'h04;
  localparam logic [7:0] REG_RECORD_EVERY = 8'h05;

  // Input packet types
  localparam logic [3:0] PKT_NULL   = 4'h0;
  localparam logic [3:0] PKT_CONFIG = 4'h1;
  localparam logic [3:0] PKT_BASIS  = 4'h2;

  // Output packet types
  localparam logic [3:0] OUT_RESULT = 4'hA;
  localparam logic [3:0] OUT_RECORD = 4'hB;
  localparam logic [3:0] OUT_ABORT  = 4'hF;

  localparam logic [31:0] ABORT_CORE_RESET = 32'hF000_0001;
  localparam logic [31:0] ABORT_HOST_RESET = 32'hF000_0002;

endpackage
