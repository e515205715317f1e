# ------------------------------------------------------------------------------
# repair_shift.tcl
# Hold repair at the shift-mode port budgets
# ------------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, which the session of both
# modes reads before any parasitics exist. Here the shift mode alone is read
# with them, so that the outputs of the fast aon and adc trees get their
# hold margin against the core-dominated mean of clk_test.
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
read_sdc $project_root/flow/cpa_shift.sdc
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_OUT)
