# ------------------------------------------------------------------------------
# cpa_shift.sdc
# Scan shift mode constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_test -period 40.000 [get_ports clk_test]

set_clock_uncertainty -setup 1.200 [get_clocks clk_test]
set_clock_uncertainty -hold  0.050 [get_clocks clk_test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every root mux passes clk_test, every clock gate is held open
# by its test enable, reset synchronizers are bypassed and scan flops shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Tester interface, clk_test
# ------------------------------------------------------------------------------

# Every data port is driven and strobed by the tester on clk_test. Resets
# reach the flops directly through the synchronizer bypass, so they are
# timed to clk_test as well.
set test_clock   [at_mean_arrival clk_test]
set test_inputs  [get_ports {scan_in[*] rst_core_n rst_adc_n rst_host_n rst_aon_n
                             adc_data[*] adc_trigger adc_sleep
                             s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready
                             pm_core_stop_req pm_host_stop_req}]
set test_outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                             pm_core_stop_ack pm_host_stop_ack}]
set_input_delay  {*}$test_clock -max 12.000 $test_inputs
set_input_delay  {*}$test_clock -min  1.000 $test_inputs
set_output_delay {*}$test_clock -max 12.000 $test_outputs
set_output_delay {*}$test_clock -min  0.000 $test_outputs
