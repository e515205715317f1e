# ------------------------------------------------------------------------------
# stage_setup.tcl
# Database, corners and settings for each stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_views  $::env(FLOW_BUILD)/macros

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

# Corners, or corners in each mode where a stage repairs both modes
if {[info exists ::env(FLOW_SCENES)] && $::env(FLOW_SCENES) eq "modes"} {
  set ss_libs [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}[glob $macro_views/*_25C.lib]]
  set ff_libs [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}[glob $macro_views/*_25C.fast.lib]]
  foreach lib [concat $ss_libs $ff_libs] {
    read_liberty $lib
  }
  set lib_names {}
  foreach lib [get_libs *] {
    dict set lib_names [get_property $lib filename] [get_name $lib]
  }
  set ss_names [lmap lib $ss_libs {dict get $lib_names $lib}]
  set ff_names [lmap lib $ff_libs {dict get $lib_names $lib}]
  foreach mode {func shift} {
    read_sdc -mode $mode $project_root/flow/cpa_$mode.sdc
  }
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $ss_names
    define_scene ${mode}_ff -mode $mode -liberty $ff_names
  }
} else {
  define_corners ss ff
  read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [glob $macro_views/*_25C.lib] {
    read_liberty -corner ss $lib
    read_liberty -corner ff [file rootname $lib].fast.lib
  }
}
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells placed by hand take the orientation of the row under them, since
# an R0 cell on a flipped row shorts its rails to the row's.
proc place_on_row {inst x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} continue
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at ($x, $y)"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x [[$best getBBox] yMin]
}
