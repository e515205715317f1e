# ------------------------------------------------------------------------------
# eco.tcl
# Net names, hold and slew repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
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
# nets are renamed before the database is extracted again.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The routed database is extracted in the session, one extraction for
# both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${out_base}_start.spef
foreach corner {ss ff} {
  read_spef -corner $corner ${out_base}_start.spef
}
remove_fillers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells that exist now keep their place, so that only new and resized cells
# move and only their nets are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Cells placed by hand at the die centre and the edges kept the orientation
# R0 on rows that are flipped, which shorts their rails to the row's. Each
# one takes its row's orientation.
set flipped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set y [[$inst getBBox] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || [$box xMin] > [[$inst getBBox] xMin] || [$box xMax] < [[$inst getBBox] xMax]} continue
    set allowed [expr {[$row getOrient] eq "R0" ? {R0 MY} : {MX R180}}]
    if {[lsearch $allowed [$inst getOrient]] < 0} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setPlacementStatus $status
      lappend flipped $inst
    }
    break
  }
}
puts "eco: [llength $flipped] cells take their row's orientation: [lmap inst $flipped {$inst getName}]"

repair_design
repair_timing -hold -hold_margin 0.05

set changed $flipped
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $flipped $inst] >= 0} {
    continue
  } elseif {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

# Every net of a new or resized cell loses its wires
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $nets] nets routed again"
global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  global_connect
  detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out_dir/eco_antenna.rpt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
write_def $out_base.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_base.spef
