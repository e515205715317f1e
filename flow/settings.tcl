# ------------------------------------------------------------------------------
# settings.tcl
# Floorplan, routing and scan settings of the flow
# ------------------------------------------------------------------------------

# Outline, fixed at RTL freeze: the specification's Floorplan section
# derives it once from the frozen netlist's cell and macro areas at 45%
# utilization and a 3:2 aspect, so that no later netlist change moves it
set die_width        3037.38
set die_height       2026.40
set utilization      0.45
set aspect_ratio     1.5
set core_margin      10.0
set keepout_fraction 0.10

# Macros
set macro_edge_gap   50.0
set macro_channel    60.0
set macro_top_pitch  6.9
set macro_top_offset 0.8

# Routing
set signal_layers    {met1 met4}
set clock_layers     {met3 met4}
set keepout_layers   {met1 met2 met3 met4}

# Scan
set scan_chains      {clk_core 8 clk_adc 1 clk_host 1 clk_aon 1}
set scan_stitched    1
