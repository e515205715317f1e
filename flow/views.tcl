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

  source $project_root/flow/settings.tcl

  # Keep-out square at the north-west corner of the die
  set die  [$block getDieArea]
  set side [expr {round([$die dx] * $keepout_fraction)}]
  set keepout_x0 [$die xMin]
  set keepout_y0 [expr {[$die yMax] - $side}]
  set keepout_x1 [expr {[$die xMin] + $side}]
  set keepout_y1 [$die yMax]

  proc inside_keepout {box} {
    expr {[$box xMin] < $::keepout_x1 && [$box xMax] > $::keepout_x0 &&
          [$box yMin] < $::keepout_y1 && [$box yMax] > $::keepout_y0}
  }

  # The abstract leaves the keep-out open below met5, so no cell and no
  # supply shape may stand in it. Signal wires are held out by the routing
  # obstruction there, which the router's own check covers.
  set intruders {}
  foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5"} continue
        if {[inside_keepout $sbox]} {
          lappend intruders "[$net getName] wire"
        }
      }
    }
  }
  if {[llength $intruders] > 0} {
    error "views: [llength $intruders] shapes in the keep-out, first [lrange $intruders 0 4]"
  }

  # The tool writes every pin, the supplies' met5 straps among them, and
  # covers each occupied layer over the whole outline. Its obstructions are
  # replaced: every layer below met5 is covered except in the keep-out,
  # where the SoC places its monitor, and met5 carries only the supply pins.
  write_abstract_lef -bloat_occupied_layers $views/cpa.lef.new
  set handle [open $views/cpa.lef.new]
  set abstract [read $handle]
  close $handle
  file delete $views/cpa.lef.new
  if {![regexp -indices -line {^\s*OBS\s*$} $abstract obs_start]} {
    error "views: the abstract has no obstructions"
  }
  set pins [string range $abstract 0 [expr {[lindex $obs_start 0] - 1}]]
  set obs_layers [lsearch -all -inline -not [regexp -all -inline {LAYER (\S+) ;} \
    [string range $abstract [lindex $obs_start 0] end]] {LAYER*}]
  set obs_layers [lsearch -all -inline -not $obs_layers met5]

  set dbu [$block getDbUnitsPerMicron]
  proc microns {value} {
    string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
  }
  set south [list [$die xMin] [$die yMin] [$die xMax] $keepout_y0]
  set north [list $keepout_x1 $keepout_y0 [$die xMax] [$die yMax]]

  set handle [open $views/cpa.lef w]
  puts -nonewline $handle $pins
  puts $handle "  OBS"
  foreach layer $obs_layers {
    puts $handle "    LAYER $layer ;"
    foreach rect [list $south $north] {
      puts $handle "     RECT  [join [lmap value $rect {microns $value}]] ;"
    }
  }
  puts $handle "  END"
  puts $handle "END cpa"
  puts $handle "END LIBRARY"
  close $handle
  puts "views: abstract open in the keep-out, [microns $side] um square, on $obs_layers"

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

} elseif {$::env(FLOW_STEP) eq "spef"} {

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # Each corner is extracted with the kit's rules for its RC corner. A placed
  # database has no wires, so its estimate stands in.
  if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $views/cpa_$corner.spef
    puts "views: parasitics of $corner from [file tail $rc_rules]"
  } else {
    estimate_parasitics -placement -spef_file $views/cpa_$corner.spef
    puts "views: parasitics of $corner estimated from placement"
  }

} elseif {$::env(FLOW_STEP) eq "sdc"} {

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  set mode       $::env(FLOW_MODE)
  set source_sdc $project_root/flow/cpa_$mode.sdc
  set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                          set_clock_groups set_disable_timing}

  # Reasons in the source: a comment paragraph covers the commands below it
  # up to the next blank line, and a comment at the end of a line covers
  # that line. Rules of section titles are no reason.
  set handle [open $source_sdc]
  set source_lines [split [read $handle] \n]
  close $handle
  set reasons [dict create]
  set paragraph {}
  set reason {}
  set previous blank
  set number 0
  foreach line $source_lines {
    incr number
    set text [string trim $line]
    if {[string match "#*" $text]} {
      if {$previous ne "comment"} {
        set paragraph {}
      }
      if {![regexp {^#\s*-+$} $text]} {
        lappend paragraph $text
      }
      set previous comment
    } elseif {$text eq ""} {
      set reason {}
      set previous blank
    } else {
      if {$previous eq "comment"} {
        set reason $paragraph
      }
      if {[regexp {;\s*(#.*)$} $text -> tail]} {
        dict set reasons $number [list $tail]
      } else {
        dict set reasons $number $reason
      }
      set previous command
    }
  }

  # write_sdc drops comments and merges exceptions, so each exception is
  # recorded as the source gives it, with its objects by name, and written
  # below its reason in place of the merged ones
  namespace eval ::views {
    variable exceptions {}
  }
  proc ::views::names {value} {
    set groups [dict create]
    foreach object $value {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
        return [list $value]
      }
      switch $type {
        Clock       { dict lappend groups get_clocks [get_name $object] }
        Port        { dict lappend groups get_ports [get_full_name $object] }
        Pin         { dict lappend groups get_pins [get_full_name $object] }
        Instance    { dict lappend groups get_cells [get_full_name $object] }
        Net         { dict lappend groups get_nets [get_full_name $object] }
        default     { error "views: exception on an object of type $type" }
      }
    }
    set queries [lmap {command names} $groups {format {[%s {%s}]} $command [join $names]}]
    if {[llength $queries] == 1} {
      return [lindex $queries 0]
    }
    return "\[list [join $queries]\]"
  }
  proc ::views::record {command arguments} {
    variable exceptions
    set line $::sta::include_line
    set reason {}
    if {[file normalize [info script]] eq [file normalize $::source_sdc] && [dict exists $::reasons $line]} {
      set reason [dict get $::reasons $line]
    }
    if {[llength $reason] == 0} {
      error "views: $command at [file tail [info script]] line $line has no reason above it"
    }
    set words [lmap argument $arguments {
      if {[string match "-*" $argument]} {
        set argument
      } else {
        ::views::names $argument
      }
    }]
    lappend exceptions [list $reason "$command [join $words]"]
  }
  # OpenSTA reads the first word of every calling frame as a list, which
  # {*} would break
  foreach command $exception_commands {
    rename ::$command ::views::sta_$command
    proc ::$command {args} [format {
      ::views::record %1$s $args
      eval [linsert $args 0 ::views::sta_%1$s]
    } $command]
  }

  read_sdc $source_sdc
  puts "views: parasitics [read_parasitics]"
  write_sdc -no_timestamp -digits 4 $views/cpa_$mode.sdc.new
  set handle [open $views/cpa_$mode.sdc.new]
  set written [read $handle]
  close $handle
  file delete $views/cpa_$mode.sdc.new

  # Statements of the written file, continuation lines joined
  set statements {}
  set statement {}
  foreach line [split [string trimright $written \n] \n] {
    append statement $line \n
    if {[string index $line end] ne "\\"} {
      lappend statements $statement
      set statement {}
    }
  }

  set exception_text {}
  set previous {}
  foreach exception $::views::exceptions {
    lassign $exception reason command
    if {$reason ne $previous} {
      append exception_text \n [join $reason \n] \n
      set previous $reason
    }
    append exception_text $command \n
  }
  append exception_text \n

  set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
  set handle [open $views/cpa_$mode.sdc w]
  puts $handle "# ------------------------------------------------------------------------------"
  puts $handle "# cpa_$mode.sdc"
  puts $handle "# Hand-off constraints of cpa, mode $mode"
  puts $handle "# ------------------------------------------------------------------------------"
  puts $handle ""
  puts $handle "# Written by flow/views.tcl from flow/cpa_$mode.sdc on [file tail $::env(FLOW_IN)],"
  puts $handle "# with $clocks clocks and port budgets against the slow corner's clock arrival."
  if {[llength $::views::exceptions] > 0} {
    puts $handle "# Each exception stands below the reason given for it in that file."
  }
  puts $handle ""
  set dropped 0
  foreach statement $statements {
    set first [lindex [split [string trim $statement]] 0]
    if {[lsearch -exact $exception_commands $first] >= 0} {
      if {$dropped == 0} {
        puts -nonewline $handle $exception_text
      }
      incr dropped
      continue
    }
    puts -nonewline $handle $statement
  }
  close $handle
  if {($dropped == 0) != ([llength $::views::exceptions] == 0)} {
    error "views: write_sdc gave $dropped exceptions, the source [llength $::views::exceptions]"
  }
  puts "views: [llength $::views::exceptions] exceptions with their reasons, $dropped merged statements replaced"

} elseif {$::env(FLOW_STEP) eq "model"} {

  # ----------------------------------------------------------------------------
  # Timing model
  # ----------------------------------------------------------------------------

  # The model is timed from the hand-off SDC, which must read without any
  # file of this flow. write_timing_model counts a port's driving cell into
  # every arc, so the set_driving_cell lines are left out, and the
  # integration sees the real drivers.
  set mode $::env(FLOW_MODE)
  set handle [open $views/cpa_$mode.sdc]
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
