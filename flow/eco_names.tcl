# ------------------------------------------------------------------------------
# eco_names.tcl
# Net names on the routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
read_sdc $project_root/flow/cpa_func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set out_base [file rootname $::env(FLOW_OUT)]
set out_dir  [file dirname $::env(FLOW_OUT)]

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# The tree nets carry the names of their buffers, and a SPEF reader then
# takes their inner nodes for pins of those cells and drops them. Such
# nets are renamed, and the database is written before it is extracted
# again, since extraction drops the router's patches.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"
write_db $::env(FLOW_OUT)
write_def $out_base.def
write_parasitics $out_base

