# ------------------------------------------------------------------------------
# clock_sinks.tcl
# Clock arrival at every sink, one mode and corner
# ------------------------------------------------------------------------------

# One corner is loaded, as sign-off does, so that each arrival is that
# corner's alone.
set project_root [file normalize [file join [file dirname [info script]] ..]]
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_views  $project_root/build/flow/macros
set corner       $::env(FLOW_CORNER)
set mode         $::env(FLOW_MODE)

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
if {$corner eq "ss"} {
  read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach lib [glob $macro_views/*_25C.lib] {
    read_liberty $lib
  }
} else {
  read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [glob $macro_views/*_25C.lib] {
    read_liberty [file rootname $lib].fast.lib
  }
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::clock_tree_built 1
read_sdc $project_root/flow/cpa_$mode.sdc
set spef ""
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set spef [file rootname $::env(FLOW_SPEF)]_$corner.spef
  if {![file exists $spef]} {
    set spef $::env(FLOW_SPEF)
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ------------------------------------------------------------------------------
# Domain of each sink
# ------------------------------------------------------------------------------

# A sink belongs to the tree of the root mux that its clock passes, found
# by walking back from its clock pin through buffers and gates.
set roots {u_core_mux clk_core u_adc_mux clk_adc u_host_mux clk_host u_aon_mux clk_aon}

proc tree_of {iterm} {
  global roots
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    foreach {root clock} $roots {
      if {[regexp "^${root}\[./\]" [$driver getName]]} {
        return $clock
      }
    }
    set input ""
    foreach pin {A CLK A0} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set report [open $::env(FLOW_REPORT) w]
puts $report "# mode $mode corner $corner parasitics $parasitics"
puts $report "mode\tcorner\ttree\tfrom_root_ns\tlatency_ns\tpin"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {^clk\d$}]
  } elseif {[regexp {__(s?df|s?edf|dl)[a-z]*_\d+$} [$master getName]]} {
    set pins [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] {[$iterm getMTerm] getName}] {^(CLK|GATE|GATE_N)$}]
  } else {
    continue
  }
  foreach name $pins {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} continue
    set tree [tree_of $iterm]
    set pin [get_pins "[$inst getName]/$name"]
    set latency [get_property $pin arrival_max_rise]
    if {$latency eq "" || $latency eq "INF" || abs($latency) > 1e6} continue

    # The root mux output's arrival, subtracted, gives the tree's own part
    set mux_pin [get_pins "[dict get {clk_core u_core_mux clk_adc u_adc_mux clk_host u_host_mux clk_aon u_aon_mux} $tree].u_cell/X"]
    set from_root [expr {$latency - [get_property $mux_pin arrival_max_rise]}]
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $mode $corner $tree $from_root $latency "[$inst getName]/$name"]
  }
}
close $report
