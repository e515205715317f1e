# Hand-written constraints: a sourced file and an exception without reason
create_clock -name clk_core -period 12.500 [get_ports clk_core]
create_clock -name clk_aon  -period 83.333 [get_ports clk_aon]
set_clock_uncertainty -hold 0.050 [all_clocks]

###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [all_outputs]
set_max_transition 1.5000 [current_design]

source /opt/signoff/sdc.tcl

# The clocks are asynchronous, and every crossing is bounded to the faster
# period
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks {clk_aon}] -to [get_clocks {clk_core}]
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks {clk_core}] -to [get_clocks {clk_aon}]

set_false_path -hold -from [get_clocks {clk_aon}] -to [get_clocks {clk_core}]
set_false_path -hold -from [get_clocks {clk_core}] -to [get_clocks {clk_aon}]
