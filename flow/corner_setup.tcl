# ------------------------------------------------------------------------------
# corner_setup.tcl
# Database and one timing corner for views
# ------------------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_views  $::env(FLOW_BUILD)/macros
set corner       $::env(FLOW_CORNER)

# Cell library and extraction rules of each corner
set corner_libs {
  ss  sky130_fd_sc_hd__ss_100C_1v60.lib
  tt  sky130_fd_sc_hd__tt_025C_1v80.lib
  ff  sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corner_rc {
  ss  max
  tt  nom
  ff  min
}
if {![dict exists $corner_libs $corner]} {
  error "corner_setup: unknown corner $corner"
}
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

# One corner only. With several in one session a generated or gated clock
# can take the slow corner's latency at the fast one too, which hides hold
# and removal misses in the fast view.
read_liberty $cell_libs/[dict get $corner_libs $corner]

# The SRAMs have a typical view only, which every corner reads, and the mode
# SDCs derate their cell delays
set macro_libs [glob -nocomplain $macro_views/*_25C.lib]
if {[llength $macro_libs] == 0} {
  error "corner_setup: no SRAM views in $macro_views"
}
foreach lib $macro_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Clocks are propagated unless the database has no tree yet
set ::clock_tree_built [expr {![info exists ::env(FLOW_CLOCKS)] || $::env(FLOW_CLOCKS) ne "ideal"}]

# Parasitics of the routed block, or estimates on a placed one
proc read_parasitics {} {
  if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    set spef [file rootname $::env(FLOW_SPEF)]_$::corner.spef
    if {![file exists $spef]} {
      set spef $::env(FLOW_SPEF)
    }
    if {![file exists $spef]} {
      error "corner_setup: no parasitics in $spef"
    }
    read_spef $spef
    return [file tail $spef]
  }
  estimate_parasitics -placement
  return placement
}
