# ------------------------------------------------------------------------------
# clock_nets.tcl
# Every clock-tree net of one stage: driver, loads, span, capacitance and
# slew at ss, on the stage's parasitics
# ------------------------------------------------------------------------------

# FLOW_IN is a stage's database and FLOW_SPEF its ss parasitics, or empty
# for the placement estimate that the clock-tree stage uses. One corner is
# loaded, the func SDC is read, and every clock is propagated. The table
# goes to FLOW_REPORT.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_views  $::env(FLOW_BUILD)/macros

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [glob -nocomplain $macro_views/*_25C.lib]
if {[llength $macro_libs] == 0} {
  error "clock_nets: no SRAM views in $macro_views"
}
foreach lib $macro_libs {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $project_root/flow/cpa_func.sdc
set_propagated_clock [all_clocks]
if {$::env(FLOW_SPEF) eq ""} {
  estimate_parasitics -placement
  set parasitics placement
} else {
  if {![file exists $::env(FLOW_SPEF)]} {
    error "clock_nets: no parasitics in $::env(FLOW_SPEF)"
  }
  read_spef $::env(FLOW_SPEF)
  set parasitics [file tail $::env(FLOW_SPEF)]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kind of a clock-tree driver by its name, or "" for other cells
proc driver_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {
    {^core_tree_1_}                  core_l1
    {^core_tree_2_}                  core_l2
    {^core_leaf_}                    core_leaf
    {^(core|host)_balance}           balance
    {^host_tree_(\d+)_}              host
    {^adc_mux_tree_(\d+)_}           adc
    {^aon_mux_tree_(\d+)_}           aon
    {^clk_\w+_trunk}                 trunk
    {^u_(core|host)_root_gate}       root_gate
    {^u_(core|adc|host|aon)_mux[./]} root_mux
  } {
    if {[regexp $pattern $name -> level]} {
      if {$kind in {host adc aon}} {
        return ${kind}_l$level
      }
      return $kind
    }
  }
  if {[string match *__sdlclkp_* $master]} {
    return gate
  }
  return ""
}

# The report of one net holds its pin and wire capacitance as min-max
proc net_caps {net_name} {
  sta::redirect_string_begin
  report_net -digits 5 $net_name
  set text [sta::redirect_string_end]
  set caps {}
  foreach field {Pin Wire} {
    if {![regexp "$field capacitance: (\\S+)\n" $text -> range]
        || ![regexp {^([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?$} $range -> low high]} {
      error "clock_nets: no $field capacitance for $net_name"
    }
    lappend caps [expr {($high eq "" ? $low : $high) * 1000.0}]
  }
  return $caps
}

set table [open $::env(FLOW_REPORT) w]
puts $table "# parasitics $parasitics"
puts $table [join {driver cell kind net loads span_um slew_out_ns slew_sink_ns pin_ff wire_ff} \t]
set rows 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set kind [driver_kind $inst]
  if {$kind eq ""} continue
  set output [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
  set loads 0
  set worst 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![$iterm isInputSignal]} continue
    incr loads
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$loads == 0} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lassign [net_caps [get_full_name [get_nets -of_objects $output]]] pin_cap wire_cap
  puts $table [join [list [$inst getName] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] $kind \
    [$net getName] $loads [format %.1f $span] [format %.4f [get_property $output slew_max]] [format %.4f $worst] \
    [format %.2f $pin_cap] [format %.2f $wire_cap]] \t]
  incr rows
}
close $table
if {$rows == 0} {
  error "clock_nets: no clock-tree nets in $::env(FLOW_IN)"
}
puts "clock_nets: $rows nets, parasitics $parasitics"
