# ------------------------------------------------------------------------------
# place.tcl
# Timing-driven global and detailed placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_sdc $project_root/flow/cpa_func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

scan_swap $block

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis buffers are removed first, as in the stock flow. The
# timing-driven pass strips and rebuilds every buffer tree at its first
# point, and on the synthesis trees that step took most of the stage.
remove_buffers

# Routability mode inflates cells across the whole flat block and then
# overflows the SRAM channels, so density alone is set.
global_placement -timing_driven -density 0.50

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_stitch $block

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports skips inputs under case analysis
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

repair_design
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
