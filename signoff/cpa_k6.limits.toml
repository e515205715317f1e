# ------------------------------------------------------------------------------
# cpa_k6.limits.toml
# Specification limits of the cpa block at K = 6
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
# Twice the size estimate at K = 6: 38,000 cells at K = 4 and 2,800 for each
# further fit term
cells = 87200

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# SRAM power for the drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "clk_adc"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = "clk_host"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk_aon"
modes          = ["func"]
period_ns      = 83.333
uncertainty_ns = [0.05, 2.5]

[[timing.clock]]
name           = "clk_test"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ADC bus, source-synchronous with clk_adc
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [1.0, 7.0]
against  = "pin"

# Host streams
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [1.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [1.0, 9.0]
output_ns = [0.0, 9.0]

# Power manager and resets
[[timing.port]]
name      = "pm_*"
modes     = ["func"]
input_ns  = [0.0, 33.0]
output_ns = [0.0, 33.0]

[[timing.port]]
name     = "rst_*"
modes    = ["func"]
input_ns = [0.0, 33.0]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Throughput, from the capacity run
[[goal]]
figure = "bench_record_cycles"
max    = 560

# Record-to-result latency, from the workload
[[goal]]
figure = "bench_latency_cycles"
max    = 700

# Outline: a 3:2 rectangle at 45% utilization of the cells and the nine
# macros. The die area joins these limits once the outline is fixed from the
# first synthesis at K = 6.
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
