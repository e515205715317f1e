# ------------------------------------------------------------------------------
# power_breakdown.tcl
# Power of every leaf cell on the workload activity
# ------------------------------------------------------------------------------

set output        [file normalize $::env(POWER_OUT)]
set output_dir    [file dirname $output]
set activity_file $::env(POWER_ACTIVITY)
file mkdir $output_dir

if {![file readable $activity_file]} {
  error "power_breakdown: no activity file $activity_file"
}

# ------------------------------------------------------------------------------
# SRAM views, libraries and database
# ------------------------------------------------------------------------------

# The kit's SRAM views give dout a falling_edge arc from its clock but no
# register group, so the power engine never propagates activity past a
# macro: dout and every cell up to the next register read zero whatever the
# activity file says. This session reads copies in which that arc is
# combinational. The clocks are stopped at dout below, so that the read
# data keeps the workload's activity and is not taken for a clock.
set sram_views [glob -nocomplain $::env(FLOW_BUILD)/macros/*_25C.lib]
if {[llength $sram_views] == 0} {
  error "power_breakdown: no SRAM views in $::env(FLOW_BUILD)/macros"
}
set power_views $output_dir/power_views
file mkdir $power_views/macros
foreach view $sram_views {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {[regsub -all {timing_type\s*:\s*falling_edge\s*;} $text {timing_type : combinational;} text] == 0} {
    error "power_breakdown: no falling_edge read arc in $view"
  }
  set stream [open $power_views/macros/[file tail $view] w]
  puts -nonewline $stream $text
  close $stream
}
set ::env(FLOW_BUILD) $power_views

source [file join [file dirname [info script]] .. flow corner_setup.tcl]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The slow corner reads the given extraction as it is. The typical corner
# takes <root>_tt.spef beside it or beside the output, and is extracted with
# the kit's nominal rules when neither exists.
set spef $::env(FLOW_SPEF)
if {$corner eq "tt"} {
  set typical_name [file tail [file rootname $spef]]_tt.spef
  if {[file exists [file rootname $spef]_tt.spef]} {
    set spef [file rootname $spef]_tt.spef
  } elseif {[file exists $output_dir/$typical_name]} {
    set spef $output_dir/$typical_name
  } else {
    puts "power_breakdown: extracting $typical_name with [file tail $rc_rules]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $output_dir/$typical_name
    set spef $output_dir/$typical_name
  }
}
if {![file exists $spef]} {
  error "power_breakdown: no parasitics in $spef"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $project_root/flow/cpa_func.sdc

set macros [get_cells -hierarchical -filter "is_memory" *]
if {[llength $macros] == 0} {
  error "power_breakdown: no SRAM macros in the database"
}
set_sense -type clock -stop_propagation -clocks [all_clocks] \
  [get_pins -of_objects $macros -filter "direction == output"]

read_spef $spef

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# Toggles per second and fraction of time high, by hierarchical pin name
# with "." for "/"
set stream [open $activity_file]
set entries 0
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]} {
    set activity([subst -nocommands -novariables $name]) [list $toggles $duty]
    incr entries
  }
}
close $stream
if {$entries == 0} {
  error "power_breakdown: no activity entries in $activity_file"
}

proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

set density_scale [sta::time_ui_sta 1.0]

# Input ports
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [activity_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set_power_activity -input_ports $port -density [expr {$toggles * $density_scale}] -duty $duty
  }
}

# Pins of Liberty cells
set cell_pins {}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  if {[[$pin instance] liberty_cell] eq "NULL"} continue
  lappend cell_pins $pin
  set name [activity_name $pin]
  if {[info exists activity($name)]} {
    lassign $activity($name) toggles duty
    set_power_activity -pins $pin -density [expr {$toggles * $density_scale}] -duty $duty
    incr annotated
  }
}

# Coverage, as the power engine reads it back
set origins {}
foreach pin $cell_pins {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set from_file [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
set coverage [expr {double($from_file) / max(1, [llength $cell_pins])}]
puts [format "power_breakdown: %d of %d cell pins found in the activity file, %d read back from it (%.2f%%), origins %s" \
  $annotated [llength $cell_pins] $from_file [expr {100.0 * $coverage}] $origins]
if {$coverage < 0.95} {
  error [format "power_breakdown: only %.2f%% of %d connected cell pins take their activity from %s, 95%% needed" \
    [expr {100.0 * $coverage}] [llength $cell_pins] $activity_file]
}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

# Kind of each master, from its LEF class and Liberty: sram, physical,
# register, gate (a clock pin but no register clock), buffer, inverter,
# mux or logic
proc master_kind {master} {
  global kind_of clock_pins_of
  set name [$master getName]
  if {[info exists kind_of($name)]} {
    return $kind_of($name)
  }
  set clock_pins_of($name) {}
  set register 0
  set library_cell [get_lib_cells -quiet */$name]
  foreach library_pin [get_lib_pins -quiet -of_objects $library_cell] {
    if {[get_property $library_pin is_clock]} {
      lappend clock_pins_of($name) [get_name $library_pin]
    }
    if {[get_property $library_pin is_register_clock]} {
      set register 1
    }
  }

  if {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {^CORE_(SPACER|WELLTAP|ANTENNACELL)|^ENDCAP} [$master getType]] ||
            [regexp {__(fill|decap|tapvpwrvgnd|diode)_\d+$} $name]} {
    set kind physical
  } elseif {$library_cell eq ""} {
    error "power_breakdown: no Liberty for $name"
  } elseif {$register} {
    set kind register
  } elseif {[llength $clock_pins_of($name)] > 0} {
    set kind gate
  } elseif {[get_property $library_cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $library_cell is_inverter]} {
    set kind inverter
  } elseif {[regexp {__mux2_\d+$} $name]} {
    set kind mux
  } else {
    set kind logic
  }
  set kind_of($name) $kind
  return $kind
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Walk back from every Liberty clock pin through the buffers, inverters,
# muxes and gates that drive it. Every driver met carries a clock, the test
# trunks included, since the walk follows both mux inputs.
set block [ord::get_db_block]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[master_kind $master] eq "physical"} continue
  foreach pin $clock_pins_of([$master getName]) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  if {[info exists clock_net([$net getName])]} continue
  set clock_net([$net getName]) 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  switch [master_kind $master] {
    buffer - inverter {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName]
        }
      }
    }
    mux     { set inputs {A0 A1} }
    gate    { set inputs $clock_pins_of([$master getName]) }
    default { continue }
  }
  set clock_cell([$inst getName]) 1
  foreach pin $inputs {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}

# ------------------------------------------------------------------------------
# Class of each cell
# ------------------------------------------------------------------------------

# SRAM wrappers are the units that hold a macro
set sram_units {}
foreach macro $macros {
  if {[regexp {^([^/]+)/} [get_full_name $macro] -> unit]} {
    lappend sram_units $unit
  }
}

# The flow's own names, matched on the last level of the instance name
set clock_names {
  clock_leaf    {^core_leaf_}
  clock_balance {^(core|host)_balance_}
  clock_distribution {^clk_\w+_trunk|^clk_test_trunk_|_test_delay_|^(core|host|adc_mux|aon_mux)_tree_}
}
set other_names {
  reset_tree    {^core_reset_(tree|delay)_}
  test_tree     {^(scan_en|test_mode)_tree_}
  hold_buffer   {^hold}
  repair_buffer {^(place|wire|split|rebuffer|input|output|load_slew|max_cap)\d|_buffer}
}
set root_gate_name {^u_(core|host)_root_gate\.}
set root_mux_name  {^u_\w+_mux\.}

proc cell_class {inst unit} {
  global clock_cell clock_names other_names root_gate_name root_mux_name sram_units off_network
  set name [string map {\\ {}} [$inst getName]]
  set leaf [lindex [split $name /] end]
  set kind [master_kind [$inst getMaster]]
  switch $kind {
    sram     { return sram }
    physical { return physical }
    register { return register }
    gate {
      if {[regexp $root_gate_name $name]} {
        return root_gate
      }
      if {$unit in $sram_units} {
        return sram_gate
      }
      return unit_gate
    }
  }

  set on_network [info exists clock_cell([$inst getName])]
  if {$on_network && $kind eq "mux" && [regexp $root_mux_name $name]} {
    return root_mux
  }
  foreach {class pattern} $clock_names {
    if {[regexp $pattern $leaf]} {
      if {!$on_network} {
        lappend off_network $name
      }
      return $class
    }
  }
  if {$on_network} {
    return clock_distribution
  }
  foreach {class pattern} $other_names {
    if {[regexp $pattern $leaf]} {
      return $class
    }
  }

  # Buffers that synthesis did not name were added by repair
  if {$kind eq "buffer" && ![regexp {^_\d+_$} $leaf]} {
    return repair_buffer
  }
  return combinational
}

# ------------------------------------------------------------------------------
# Power of every leaf cell
# ------------------------------------------------------------------------------

set off_network {}
set scene [sta::cmd_scene]
set table [open $output w]
puts $table "# corner $corner parasitics [file tail $spef] activity [file tail $activity_file] annotated [format %.4f $coverage]"
puts $table "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set unit top
  regexp {^([^/]+)/} $name -> unit
  set class [cell_class [sta::sta_to_db_inst $inst] $unit]
  set power [sta::instance_power $inst $scene]
  if {![info exists class_count($class)]} {
    set class_count($class) 0
    set class_total($class) 0.0
  }
  incr class_count($class)
  set class_total($class) [expr {$class_total($class) + [lindex $power 3]}]
  puts $table [join [list $name [get_property $inst ref_name] $class $unit {*}[lmap value $power {format %.6e $value}]] \t]
}
close $table

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if {[llength $off_network] > 0} {
  puts "power_breakdown: [llength $off_network] cells with clock tree names are off the clock network, first [lindex $off_network 0]"
}
set block_total 0.0
foreach class [lsort [array names class_count]] {
  set block_total [expr {$block_total + $class_total($class)}]
  puts [format "power_breakdown: %-20s %7d cells %9.3f mW" $class $class_count($class) [expr {1e3 * $class_total($class)}]]
}
puts [format "power_breakdown: corner %s, %s, block %.3f mW" $corner [file tail $spef] [expr {1e3 * $block_total}]]
