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

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# SRAM pin buffers
# ------------------------------------------------------------------------------

# A long net on an SRAM pin breaks the pin's own limits (0.04 ns input
# slew, 27.6 fF output load) and, since the pins sit on met4, carries the
# whole met4 run onto one small gate. Each such pin gets a buffer in the
# first free row beyond the macro's halo, so that the long wire hangs on a
# kit cell.
set pin_buffer_cell sky130_fd_sc_hd__buf_4
set pin_buffer_span [expr {60.0 * $dbu}]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^clk} [[$iterm getMTerm] getName]]} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [centre_of_box [[$other getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength [$net getITerms]] > 2 || $span > $pin_buffer_span} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
        set y [expr {[$macro_box yMin] / double($dbu) - 10.0}]
      } else {
        set y [expr {[$macro_box yMax] / double($dbu) + 10.0}]
      }
      set name [string map {/ _ . _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal]} {
        insert_buffer -load_pins $pin -buffer_cell $pin_buffer_cell -location [list $x $y] \
          -buffer_name ${name}_buffer -net_name ${name}_pin
      } else {
        insert_buffer -net [$net getName] -buffer_cell $pin_buffer_cell -location [list $x $y] \
          -buffer_name ${name}_buffer -net_name ${name}_load
      }
      incr pin_buffers
    }
  }
}
detailed_placement
puts "repair: $pin_buffers SRAM pins buffered"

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
