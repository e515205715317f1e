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
