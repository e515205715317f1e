# ------------------------------------------------------------------------------
# cts.tcl
# Core reset tree, clock trees and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]
read_sdc $project_root/flow/cpa_func.sdc

# Scan enable stays free in this stage, so that repair buffers its net and
# gives the shift paths their hold margin.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc micron {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc find_inst {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "cts: no instance matches $pattern"
}

# ------------------------------------------------------------------------------
# Core clock roots
# ------------------------------------------------------------------------------

# The root mux and gate must stand at the die centre, within one row
set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set offset   0
foreach unit {u_core_mux u_core_root_gate} {
  set inst [find_inst "^${unit}\[./\]"]
  set box  [$inst getBBox]
  set distance [expr {max(abs([$box xMin] - $centre_x - $offset), abs([$box yMin] - $centre_y))}]
  if {$distance > 10 * $dbu} {
    set y [expr {round(double($centre_y) / (2.72 * $dbu)) * round(2.72 * $dbu)}]
    $inst setLocation [expr {$centre_x + $offset}] $y
    puts "cts: $unit moved to the die centre"
  }
  $inst setPlacementStatus FIRM
  puts [format "cts: %s at (%.2f, %.2f)" $unit [micron [[$inst getBBox] xMin]] [micron [[$inst getBBox] yMin]]]
  set offset [expr {$offset + round(8.28 * $dbu)}]
}

# ------------------------------------------------------------------------------
# Core reset tree
# ------------------------------------------------------------------------------

# The synchronizer's output mux drives every reset pin of the core domain.
# The buffers that placement repair left on it are replaced by a tree built
# by recursive bisection of the pins, with a buffer level at every second
# cut, so that each path has the same number of stages and similar wire.
set reset_leaf_size   24
set reset_buffer_cell sky130_fd_sc_hd__clkbuf_16
set reset_delay_cell  sky130_fd_sc_hd__dlygate4sd3_1
set reset_min_ss      1.60
set reset_min_ff      0.55
set reset_max_slew    0.50

set reset_stage [find_inst {^u_core_reset_sync\.stage2}]
set reset_mux   ""
foreach iterm [[[$reset_stage findITerm Q] getNet] getITerms] {
  if {[string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set reset_mux [$iterm getInst]
  }
}
if {$reset_mux eq ""} {
  error "cts: no bypass mux after u_core_reset_sync"
}
set reset_net [[$reset_mux findITerm X] getNet]
set reset_pin "[$reset_mux getName]/X"

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc collect_reset_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lappend loads {*}[collect_reset_loads [[$inst findITerm X] getNet] buffers]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} entries in two equal halves across their longer extent
proc bisect {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc reset_node {entries depth} {
  global block reset_leaf_depth reset_buffer_cell reset_tree_insts
  if {$depth == $reset_leaf_depth} {
    set loads $entries
  } else {
    set groups [list $entries]
    foreach cut {1 2} {
      set groups [concat {*}[lmap group $groups {bisect $group}]]
    }
    set loads {}
    foreach group $groups {
      if {[llength $group] > 0} {
        lappend loads [reset_node $group [expr {$depth + 2}]]
      }
    }
  }

  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set name "core_reset_tree_${depth}_[llength $reset_tree_insts]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_buffer_cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  lappend reset_tree_insts $buffer
  return [list $x $y [$buffer findITerm A]]
}

# Old buffers out
set old_buffers {}
set reset_loads [collect_reset_loads $reset_net old_buffers]
foreach iterm $reset_loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "cts: core reset has [llength $reset_loads] pins, [llength $old_buffers] buffers removed"

# Tree
set reset_leaf_depth 0
while {[llength $reset_loads] > $reset_leaf_size * (1 << $reset_leaf_depth)} {
  incr reset_leaf_depth 2
}
set reset_tree_insts {}
set entries [lmap iterm $reset_loads {concat [centre_of [$iterm getInst]] [list $iterm]}]
set root [reset_node $entries 0]
[lindex $root 2] connect $reset_net
global_connect
puts "cts: core reset tree of [llength $reset_tree_insts] buffers, [expr {$reset_leaf_depth / 2 + 1}] levels"

# Arrival at every reset pin less the arrival at the mux output, and the
# worst transition, for one corner
proc reset_tree_figures {scene} {
  global reset_pin reset_loads
  set delays {}
  foreach path [find_timing_paths -through [get_pins $reset_pin] -path_delay min -scenes $scene \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $path points]
    foreach point $points {
      if {[get_full_name [get_property $point pin]] eq $reset_pin} {
        set start [get_property $point arrival]
      }
    }
    lappend delays [expr {[get_property [lindex $points end] arrival] - $start}]
  }
  if {[llength $delays] != [llength $reset_loads]} {
    error "cts: [llength $delays] reset paths at $scene for [llength $reset_loads] pins"
  }
  set slew 0.0
  foreach iterm $reset_loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $slew]
}

detailed_placement
estimate_parasitics -placement

# Delay cells ahead of the tree, one at a time, until its shortest path
# reaches the minimum at both corners
set reset_x [lindex [centre_of $reset_mux] 0]
set reset_y [lindex [centre_of $reset_mux] 1]
for {set count 0} {1} {incr count} {
  lassign [reset_tree_figures ss] min_ss max_ss slew_ss
  lassign [reset_tree_figures ff] min_ff max_ff slew_ff
  puts [format "cts: reset tree with %d delay cells: ss %.3f to %.3f ns, ff %.3f to %.3f ns, slew %.3f ns" \
    $count $min_ss $max_ss $min_ff $max_ff $slew_ss]
  if {$min_ss >= $reset_min_ss && $min_ff >= $reset_min_ff} break
  if {$count == 8} {
    error "cts: the core reset tree stays below its minimum delay"
  }
  insert_buffer -net [$reset_net getName] -buffer_cell $reset_delay_cell \
    -location [list [micron $reset_x] [micron $reset_y]] \
    -buffer_name core_reset_delay_$count -net_name core_reset_delay_$count
  set reset_net [[$reset_mux findITerm X] getNet]
  detailed_placement
  estimate_parasitics -placement
}
if {$slew_ss > $reset_max_slew} {
  error [format "cts: core reset transition %.3f ns" $slew_ss]
}

# Repair must leave the tree as built
foreach inst [$block getInsts] {
  if {[regexp {^core_reset_(tree|delay)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm X] getNet]
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_nets [$reset_net getName]]

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# The root muxes stand near the centre, up to 1.5 mm from their ports, and
# the tree builder skips a net with one load. At the slow corner a repeater
# costs more than the wire, so each port gets one strong buffer at its pin
# that drives the whole trunk.
set trunk_cell sky130_fd_sc_hd__clkbuf_16

proc buffer_trunk {port} {
  global block trunk_cell
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set source [$bterm getBBox]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    set source [[lindex $loads 0] getBBox]
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
  set x [micron [expr {([$source xMin] + [$source xMax]) / 2}]]
  set y [micron [expr {([$source yMin] + [$source yMax]) / 2}]]
  insert_buffer -net [$net getName] -buffer_cell $trunk_cell -location [list $x $y] \
    -buffer_name ${port}_trunk -net_name ${port}_trunk
}

foreach port {clk_core clk_adc clk_host clk_aon clk_test} {
  buffer_trunk $port
}

# ------------------------------------------------------------------------------
# Core gates at the root
# ------------------------------------------------------------------------------

# The functional clock gates stand beside the root gate. They are taken off
# its net while the trees are built and then hung on it directly, so that
# each gated tree starts at the centre after one cell, like the free tree,
# and not at a leaf of it.
set root_gate [find_inst {^u_core_root_gate[./]}]
set root_box  [$root_gate getBBox]
set core_net  [[$root_gate findITerm GCLK] getNet]
set gates     {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set y [expr {[$root_box yMin] - round(5 * 2.72 * $dbu)}]
foreach gate $gates {
  $gate setLocation [$root_box xMin] $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  set y [expr {$y + round(2 * 2.72 * $dbu)}]
}
puts "cts: [llength $gates] core clock gates beside the root gate"
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Trees are built below the domain muxes and gates only, so the trunks and
# the core root nets stay as placed.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_(adc|host|aon)_mux[./]} [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  } elseif {[string match *__sdlclkp_* $master] && $inst ne $root_gate} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [$core_net getName]

clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

foreach gate $gates {
  [$gate findITerm CLK] connect $core_net
}

# The root gate is too weak for the gates and the tree roots together
insert_buffer -net [$core_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list [micron [expr {[$root_box xMax] + round(2 * $dbu)}]] [micron [$root_box yMin]]] \
  -buffer_name core_root_buffer -net_name core_root_clock
foreach iterm [[[$root_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set core_net [[$root_buffer findITerm X] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------------------------
# Core tree balance
# ------------------------------------------------------------------------------

# The gated and free trees are built apart, so a tree whose latest sink is
# early is delayed at its root, one cell at a time.
set balance_cell      sky130_fd_sc_hd__clkbuf_2
set balance_tolerance 0.15

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

set tree_roots {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  dict set tree_roots [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
    [tree_sinks [[$inst findITerm $output] getNet]]
}

for {set round 0} {$round < 16} {incr round} {
  set latencies {}
  dict for {root sinks} $tree_roots {
    dict set latencies $root [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  puts [format "cts: balance round %d: %s" $round \
    [join [lmap {root latency} $latencies {format "%s %.3f" [get_full_name $root] $latency}] ", "]]
  set inserted 0
  dict for {root latency} $latencies {
    if {$latency < $latest - $balance_tolerance} {
      set owner [$block findInst [file dirname [get_full_name $root]]]
      lassign [centre_of $owner] x y
      insert_buffer -load_pins [list $root] -buffer_cell $balance_cell \
        -location [list [micron $x] [micron [expr {$y + 2.72 * $dbu}]]] \
        -buffer_name core_balance_${round}_$inserted -net_name core_balance_${round}_$inserted
      incr inserted
    }
  }
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $project_root/flow/cpa_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Test mode is freed for repair_design alone, since nets that are constant
# under case analysis are skipped and its own net reaches every root
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

lassign [reset_tree_figures ss] min_ss max_ss slew_ss
lassign [reset_tree_figures ff] min_ff max_ff slew_ff
puts [format "cts: final reset tree: ss %.3f to %.3f ns, ff %.3f to %.3f ns, slew %.3f ns" \
  $min_ss $max_ss $min_ff $max_ff $slew_ss]
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
