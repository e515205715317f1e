# ------------------------------------------------------------------------------
# cpa_func.sdc
# Functional mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 12.500 [get_ports clk_core]
create_clock -name clk_adc  -period 16.000 [get_ports clk_adc]
create_clock -name clk_host -period 20.000 [get_ports clk_host]
create_clock -name clk_aon  -period 83.333 [get_ports clk_aon]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.480 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.600 [get_clocks clk_host]
set_clock_uncertainty -setup 2.500 [get_clocks clk_aon]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: every root mux passes its own clock, every clock gate
# follows its enable and scan flops capture functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates and electrical limits
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.500 [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# ADC interface, clk_adc, west
# ------------------------------------------------------------------------------

# Source-synchronous bus, so timed against the clock at the pin
set adc_inputs [get_ports {adc_data[*] adc_trigger adc_sleep}]
set_input_delay -clock clk_adc -max 7.000 $adc_inputs
set_input_delay -clock clk_adc -min 1.000 $adc_inputs

# ------------------------------------------------------------------------------
# Host streams, clk_host, east
# ------------------------------------------------------------------------------

set host_clock   [at_mean_arrival clk_host]
set host_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$host_clock -max 9.000 $host_inputs
set_input_delay  {*}$host_clock -min 1.000 $host_inputs
set_output_delay {*}$host_clock -max 9.000 $host_outputs
set_output_delay {*}$host_clock -min 0.000 $host_outputs

# ------------------------------------------------------------------------------
# Power manager and resets, clk_aon, south
# ------------------------------------------------------------------------------

set aon_clock  [at_mean_arrival clk_aon]
set pm_inputs  [get_ports {pm_core_stop_req pm_host_stop_req}]
set pm_outputs [get_ports {pm_core_stop_ack pm_host_stop_ack}]
set resets     [get_ports {rst_core_n rst_adc_n rst_host_n rst_aon_n}]
set_input_delay  {*}$aon_clock -max 33.000 $pm_inputs
set_input_delay  {*}$aon_clock -min  0.000 $pm_inputs
set_output_delay {*}$aon_clock -max 33.000 $pm_outputs
set_output_delay {*}$aon_clock -min  0.000 $pm_outputs
set_input_delay  {*}$aon_clock -max 33.000 $resets
set_input_delay  {*}$aon_clock -min  0.000 $resets

# Resets assert asynchronously and deassert through a synchronizer in each
# domain, so from the port only a bound on the wire is kept: 33 ns outside
# plus 12 ns inside.
set_max_delay 45.000 -ignore_clock_latency -from $resets -to [get_clocks {clk_core clk_adc clk_host}]
set_false_path -hold -from $resets -to [get_clocks {clk_core clk_adc clk_host}]

# ------------------------------------------------------------------------------
# Scan ports, south
# ------------------------------------------------------------------------------

# Idle in functional mode, but each chain still ends on its own domain's
# register, so every bit is timed to its domain's clock.
set scan_budget 3.750
foreach {clock bits} {clk_core {0 1 2 3 4 5 6 7} clk_adc {8} clk_host {9} clk_aon {10}} {
  set chain_clock [at_mean_arrival $clock]
  foreach bit $bits {
    set_input_delay  {*}$chain_clock -max $scan_budget [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$chain_clock -min 1.000        [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$chain_clock -max $scan_budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$chain_clock -min 0.000        [get_ports "scan_out\[$bit\]"]
  }
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Gray pointers, FIFO words and synchronizer
# inputs are bounded to the faster period so that a pointer changes by one
# code per sample and a FIFO word settles before its pointer is seen.
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks clk_adc]  -to [get_clocks clk_core]
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks clk_aon]  -to [get_clocks clk_core]
set_max_delay 12.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_max_delay 16.000 -ignore_clock_latency -from [get_clocks clk_aon]  -to [get_clocks clk_adc]
set_max_delay 16.000 -ignore_clock_latency -from [get_clocks clk_adc]  -to [get_clocks clk_aon]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_aon]  -to [get_clocks clk_host]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_aon]

# Hold between asynchronous clocks has no meaning; the synchronizers and
# the FIFO's pointer order keep the data safe.
set_false_path -hold -from [get_clocks clk_adc]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_aon]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon]  -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc]  -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon]  -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_aon]
