# ------------------------------------------------------------------------------
# cpa.toml
# Sign-off configuration of the cpa block
# ------------------------------------------------------------------------------

include = "signoff/cpa.limits.toml"
design  = "design.json"

# Activity for power comes from the sustained workload
[power]
workload = "test=workload"

# SRAM macros, kit views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/place.odb"

[[mode]]
name = "func"
sdc  = ["flow/cpa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/cpa_shift.sdc"]

# Every port in shift mode is timed to clk_test with 30% of its period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 12.0]
output_ns = [0.0, 12.0]

# Scan ports in functional mode, against the clock of their chain
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [1.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.macro_pin]]
name   = ["u_*/u_macro/addr*", "u_*/u_macro/wmask*", "u_*/u_macro/din*", "u_*/u_macro/csb*", "u_*/u_macro/web*"]
reason = "the SRAM views set 0.04 ns on inputs, which no kit cell drives"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after global placement"
