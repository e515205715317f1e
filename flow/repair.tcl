# ------------------------------------------------------------------------------
# repair.tcl
# Timing repair after the clock tree, both modes
# ------------------------------------------------------------------------------

# The session holds the functional and shift modes at both corners, so hold
# repair also sees the crossings between domain trees that the one test
# clock times in shift mode.
set ::clock_tree_built 1
set ::env(FLOW_SCENES) modes
source [file join [file dirname [info script]] stage_setup.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

proc scene_slack {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts [format "repair: %s setup %.3f ns, hold %.3f ns" $scene [scene_slack $scene max] [scene_slack $scene min]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
