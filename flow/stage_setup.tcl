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

# Corners
define_corners ss ff
read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [glob $macro_views/*_25C.lib] {
  read_liberty -corner ss $lib
  read_liberty -corner ff [file rootname $lib].fast.lib
}
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
