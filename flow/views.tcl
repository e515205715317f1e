# ------------------------------------------------------------------------------
# views.tcl
# Abstract, netlists, parasitics, constraints and timing models
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_setup.tcl]

set views $::env(FLOW_OUT)
file mkdir $views

if {$::env(FLOW_STEP) eq "layout"} {

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------

  write_abstract_lef -bloat_occupied_layers $views/cpa.lef

  # ----------------------------------------------------------------------------
  # Netlists
  # ----------------------------------------------------------------------------

  # Taps, fill and decaps have no signal pin and stay out of the logical
  # netlist. The netlist with supplies keeps every cell for LVS.
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lsearch -all -inline -not -regexp \
      [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {[llength $signals] == 0 && [lsearch $physical_only [$master getName]] < 0} {
      lappend physical_only [$master getName]
    }
  }
  puts "views: left out of the logical netlist: [lsort $physical_only]"
  write_verilog -remove_cells $physical_only $views/cpa.v
  write_verilog -include_pwr_gnd $views/cpa_pg.v

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # Extraction writes one file for both corners. A placed database has none,
  # so its estimate stands in.
  if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    file copy -force $::env(FLOW_SPEF) $views/cpa.spef
  } else {
    estimate_parasitics -placement -spef_file $views/cpa.spef
  }

} elseif {$::env(FLOW_STEP) eq "sdc"} {

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  set mode $::env(FLOW_MODE)
  read_sdc $project_root/flow/cpa_$mode.sdc
  read_parasitics

  # write_sdc drops the comments, so the written file names its source,
  # where every exception has its reason
  write_sdc -no_timestamp -digits 4 $views/cpa_$mode.sdc.new
  set handle [open $views/cpa_$mode.sdc.new]
  set constraints [read $handle]
  close $handle
  set handle [open $views/cpa_$mode.sdc w]
  set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
  puts $handle "# cpa, mode $mode, written by flow/views.tcl from flow/cpa_$mode.sdc with $clocks"
  puts $handle "# clocks. The reason for each exception is given in the source file."
  puts -nonewline $handle $constraints
  close $handle
  file delete $views/cpa_$mode.sdc.new

} elseif {$::env(FLOW_STEP) eq "model"} {

  # ----------------------------------------------------------------------------
  # Timing model
  # ----------------------------------------------------------------------------

  # write_timing_model counts a port's driving cell into every arc, so the
  # model is timed from the mode's SDC without its set_driving_cell lines.
  # The integration sees the real drivers.
  set mode $::env(FLOW_MODE)
  set handle [open $project_root/flow/cpa_$mode.sdc]
  set constraints [read $handle]
  close $handle
  if {[regexp -line {^\s*set_driving_cell\s.*\\$} $constraints]} {
    error "views: a set_driving_cell in cpa_$mode.sdc continues on the next line"
  }
  set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints]
  puts "views: $drivers set_driving_cell lines left out of the model's constraints"
  set handle [file tempfile model_sdc cpa_${mode}_model.sdc]
  puts -nonewline $handle $constraints
  close $handle

  read_sdc $model_sdc
  file delete $model_sdc
  puts "views: parasitics [read_parasitics]"

  write_timing_model -library_name cpa_${mode}_$corner -cell_name cpa $views/cpa_${mode}_$corner.lib

} else {
  error "views: unknown step $::env(FLOW_STEP)"
}
