# ------------------------------------------------------------------------------
# cts.tcl
# Core reset tree and clock trees
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
read_sdc $project_root/flow/cpa_func.sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc micron {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre_of_bterm {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# The root muxes take the mux2_8, 0.05 ns faster than the mux2_4 at the
# slow corner. The floorplan holds the core root gate at the die centre and
# the core mux at its clock ports.
foreach unit {u_core_mux u_adc_mux u_host_mux u_aon_mux} {
  replace_cell [get_cells [[find_inst "^${unit}\[./\]"] getName]] sky130_fd_sc_hd__mux2_8
}
set core_mux [find_inst {^u_core_mux[./]}]
set root_gate [find_inst {^u_core_root_gate[./]}]
puts [format "cts: %s at (%.2f, %.2f)" [$root_gate getName] [micron [[$root_gate getBBox] xMin]] \
  [micron [[$root_gate getBBox] yMin]]]

# The registers clocked straight from a root mux (the root gates' enable
# synchronizers) are moved beside their mux. The placer follows their data
# from the always-on logic and put the host pair 1.4 mm from the host mux,
# whose output then missed the slew limit and took 44 antenna diodes.
# The core's pair stands west of the root gate, whose enable it drives.
set anchors [dict create u_core_mux [list [expr {[[$root_gate getBBox] xMin] - round(10.58 * $dbu)}] \
  [[$root_gate getBBox] yMin]]]
set host_box [[find_inst {^u_host_mux[./]}] getBBox]
dict set anchors u_host_mux [list [$host_box xMin] [$host_box yMin]]
foreach unit {u_core_mux u_host_mux} {
  set mux [find_inst "^${unit}\[./\]"]
  lassign [dict get $anchors $unit] x y
  set y [expr {$y + round(3 * 2.72 * $dbu)}]
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getPlacementStatus] ne "PLACED"
        || [string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    $inst setLocation $x $y
    set y [expr {$y + round(2 * 2.72 * $dbu)}]
    puts "cts: [$inst getName] moved beside [expr {$unit eq "u_core_mux" ? [$root_gate getName] : $unit}]"
  }
}

# The core mux, now a mux2_8, is placed again in the first row above
# clk_core and clk_test, which enter within 40 um of the south edge's
# centre, and one buf_16 beside it drives the 1 mm trunk to the root gate
# and its copies. With
# the mux at the die centre each port had a buf_16 trunk of its own, and
# the mux2_8 drove the root gate copies from the trunk's slow end: in run
# 18_clock_layers its test input arrived with 0.41 ns of slew and it took
# 0.58 ns at ss in shift mode. At the ports it sees the port driver's
# edge and one buffer's input, and only the root gate copies see the
# trunk's slew, which costs an sdlclkp_4 less than it costs the mux.
set core_ports_x [expr {([lindex [centre_of_bterm clk_core] 0] + [lindex [centre_of_bterm clk_test] 0]) / 2}]
$core_mux setPlacementStatus PLACED
place_on_row $core_mux [expr {$core_ports_x - [[$core_mux getMaster] getWidth]}] [[$block getCoreArea] yMin]
set box [$core_mux getBBox]
insert_buffer -net [[[$core_mux findITerm X] getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_16 \
  -location [list [micron [expr {[$box xMax] + round(1.38 * $dbu)}]] [micron [$box yMin]]] \
  -buffer_name clk_core_trunk -net_name clk_core_trunk_net
detailed_placement
$core_mux setPlacementStatus FIRM
set box [$core_mux getBBox]
puts [format "cts: u_core_mux moved to (%.2f, %.2f) beside its ports, clk_core_trunk after it" \
  [micron [$box xMin]] [micron [$box yMin]]]

# ------------------------------------------------------------------------------
# Buffer trees
# ------------------------------------------------------------------------------

# Reset and clock nets are driven by trees built by recursive bisection of
# their pins, with a buffer level at every second cut and each buffer at the
# centroid of its loads, so that every path has the same number of stages
# and similar wire.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc collect_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lappend loads {*}[collect_loads [[$inst findITerm X] getNet] buffers]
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

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} entries in two equal halves across their longer extent
proc bisect {entries} {
  if {[llength $entries] < 2} {
    return [list $entries {}]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A clock leaf that drives many pins or spans a wide area misses the clock
# slew limit at typical, so each group below the last level of the tree is
# split until its pins plus a tenth of its half perimeter in microns stay
# within leaf_load. The level above then drives more leaves, and every sink
# still sees the same number of stages. Reset trees have no such limit.
proc leaf_fits {group} {
  global leaf_load dbu
  set xs [lmap entry $group {lindex $entry 0}]
  set ys [lmap entry $group {lindex $entry 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [expr {[llength $group] + $span / 10.0 <= $leaf_load}]
}

proc split_to_fit {group cuts} {
  if {[llength $group] <= 1 || $cuts >= 8 || [leaf_fits $group]} {
    return [list $group]
  }
  set parts {}
  foreach half [bisect $group] {
    if {[llength $half] > 0} {
      lappend parts {*}[split_to_fit $half [expr {$cuts + 1}]]
    }
  }
  return $parts
}

# A level splits its pins by up to 2^cuts, taking cuts from the plan in
# turn and the last entry for every level after it. A group of a leaf's
# size or less is not cut again.
proc level_cuts {plan level} {
  return [lindex $plan [expr {min($level, [llength $plan] - 1)}]]
}

proc split_by {entries cuts} {
  global tree_leaf
  set groups [list $entries]
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set groups [concat {*}[lmap group $groups {
      expr {[llength $group] > $tree_leaf ? [bisect $group] : [list $group]}}]]
  }
  return [lsearch -all -inline -not -exact $groups {}]
}

# Returns {x y iterm} of the buffer that drives the entries, or of each
# buffer below when the level has no buffer of its own (a root-less tree,
# whose driver is the clock gate itself)
proc tree_node {entries level leaf_level plan cell prefix {own 1}} {
  global block tree_insts
  if {$level == $leaf_level} {
    set loads $entries
  } else {
    set groups [split_by $entries [level_cuts $plan $level]]
    if {$level + 1 == $leaf_level} {
      set groups [concat {*}[lmap group $groups {split_to_fit $group 0}]]
    }
    set loads [lmap group $groups {tree_node $group [expr {$level + 1}] $leaf_level $plan $cell $prefix}]
  }
  if {!$own} {
    return $loads
  }

  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set name "${prefix}_${level}_[llength $tree_insts]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  lappend tree_insts $buffer
  return [list $x $y [$buffer findITerm A]]
}

# Replaces whatever drives the loads of a net with a tree, and returns the
# tree's root buffers. The plan gives the cuts of each level, so that a
# wide first level keeps the stage count low. A root-less tree hangs its
# first level on the net itself, which lets a clock gate stand for the
# root buffer. With a pull above zero, every buffer above the leaves
# moves by that fraction towards its driver, which shares a long branch
# between the two stages instead of loading the upper one alone.
proc build_tree {net cell leaf_size prefix {pull 0.0} {load 0.0} {plan 2} {own 1} {min_leaf 0}} {
  global tree_insts leaf_load tree_leaf
  set tree_leaf $leaf_size
  set leaf_load [expr {$load > 0.0 ? $load : 1e12}]
  set old_buffers {}
  set loads [collect_loads $net old_buffers]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set old_net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
  }

  set tree_insts {}
  set entries [lmap iterm $loads {concat [pin_centre $iterm] [list $iterm]}]
  set leaf_level 0
  set groups 1
  while {[llength $loads] > $leaf_size * $groups || ($leaf_level == 0 && ![leaf_fits $entries])
         || $leaf_level < $min_leaf || (!$own && $leaf_level < 2)} {
    set groups [expr {$groups << [level_cuts $plan $leaf_level]}]
    incr leaf_level
  }
  set roots [tree_node $entries 0 $leaf_level $plan $cell $prefix $own]
  if {$own} {
    set roots [list $roots]
  }
  foreach root $roots {
    [lindex $root 2] connect $net
  }

  if {$pull > 0.0} {
    foreach buffer [lreverse $tree_insts] {
      if {[regexp "_${leaf_level}_\\d+\$" [$buffer getName]]} continue
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        set driver_xy [pin_centre [lindex [[[$buffer findITerm A] getNet] getBTerms] 0]]
      } else {
        set driver_xy [centre_of [$driver getInst]]
      }
      lassign [centre_of $buffer] x y
      $buffer setLocation [expr {round($x + $pull * ([lindex $driver_xy 0] - $x))}] \
        [expr {round($y + $pull * ([lindex $driver_xy 1] - $y))}]
    }
  }
  puts [format "cts: %s: %d pins, %d buffers in %d levels, %d old buffers removed" $prefix \
    [llength $loads] [llength $tree_insts] [expr {$leaf_level + ($own ? 1 : 0)}] [llength $old_buffers]]
  return [lmap root $roots {[lindex $root 2] getInst}]
}

# ------------------------------------------------------------------------------
# Core reset tree
# ------------------------------------------------------------------------------

# The synchronizer's output mux drives every reset pin of the core domain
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

build_tree $reset_net $reset_buffer_cell 24 core_reset_tree
set reset_loads [collect_loads $reset_net unused]
global_connect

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
    -buffer_name core_reset_delay_$count -net_name core_reset_delay_${count}_net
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

# The root muxes stand up to 1.5 mm from their ports. At the slow corner a
# repeater costs more than the wire, so each port gets one strong buffer at
# its pin that drives the whole trunk. buf_16 is 0.06 ns faster than
# clkbuf_16 at the slow corner for every load that a trunk or tree level
# sees.
set trunk_cell sky130_fd_sc_hd__buf_16

proc buffer_trunk {port} {
  global block trunk_cell
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set source [$bterm getBBox]
  set x [micron [expr {([$source xMin] + [$source xMax]) / 2}]]
  set y [micron [expr {([$source yMin] + [$source yMax]) / 2}]]
  insert_buffer -net [$net getName] -buffer_cell $trunk_cell -location [list $x $y] \
    -buffer_name ${port}_trunk -net_name ${port}_trunk_net
}

# The core mux stands at its ports and clk_core_trunk after it, so
# clk_core drives the mux directly.
foreach port {clk_adc clk_host clk_aon} {
  buffer_trunk $port
}

# clk_test feeds the test input of all four root muxes, from the west edge
# to the east. As one net, with the repeater that placement gave it, it
# added about 0.5 ns to every shift-mode tree. Each of the ADC, host and
# aon muxes gets its own trunk buffer at the port instead; the core mux,
# which stands at the port, takes clk_test directly, as it takes clk_core,
# so that the core tree's shift path matches its functional one.
set test_net [[$block findBTerm clk_test] getNet]
set test_buffers {}
set test_loads [collect_loads $test_net test_buffers]
foreach iterm $test_loads {
  $iterm disconnect
}
foreach inst $test_buffers {
  set old_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $old_net
}
# The port's driver sees every trunk buffer's input, so the host, ADC and
# aon trunks, which have time to spare in shift mode, take clkbuf_16 and
# clkbuf_8 (7 and 4 fF against 13 fF). That saves about 0.1 ns ahead of
# the core mux.
set test_trunk_cells [dict create u_host_mux sky130_fd_sc_hd__clkbuf_16 \
  u_adc_mux sky130_fd_sc_hd__clkbuf_8 u_aon_mux sky130_fd_sc_hd__clkbuf_8]
set source [[$block findBTerm clk_test] getBBox]
set test_x [micron [expr {([$source xMin] + [$source xMax]) / 2}]]
set test_y [micron [expr {([$source yMin] + [$source yMax]) / 2}]]
foreach iterm $test_loads {
  $iterm connect $test_net
  set unit [regsub {[./]u_cell$} [[$iterm getInst] getName] {}]
  if {$unit eq "u_core_mux"} continue
  insert_buffer -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -buffer_cell [dict get $test_trunk_cells $unit] -location [list $test_x $test_y] \
    -buffer_name clk_test_trunk_$unit -net_name clk_test_trunk_${unit}_net
}
puts "cts: clk_test drives [llength $test_loads] trunks, [llength $test_buffers] old buffers removed"

# Global routing holds nets of the clock type to the clock layers, and a
# test trunk is a clock in shift mode only. Run 15's routes put 480 um of
# the core mux's test trunk on met2, which added 0.07 ns to every core sink
# in shift mode, so every trunk is typed as a clock net.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|adc|host|aon|test)_trunk} [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The host, ADC and aon trees are built by bisection, with buf_16 at
# every level. At the slow corner such a buffer costs about 0.27 ns before
# its load and about 1 ns more for each pF, and a clock gate's sdlclkp_4
# costs 0.44 ns at 20 fF but 1.0 ns at 0.2 pF. Each gate or mux therefore
# drives one root buffer placed beside it. Upper levels branch eightfold.
# Leaves are split until their pins plus a tenth of their span stay within
# 24, which holds the sinks' slew at typical.
set clock_cell sky130_fd_sc_hd__buf_16
set gated_leaf 48
set clock_plan {3 3 2}
set clock_pull 0.5
set clock_load 24.0

# Moves a tree's root buffer next to the cell that drives it
proc root_beside_driver {root} {
  global dbu
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  set box [[$driver getInst] getBBox]
  $root setLocation [expr {[$box xMax] + round(1.38 * $dbu)}] [$box yMin]
}

# ------------------------------------------------------------------------------
# Core clock tree
# ------------------------------------------------------------------------------

# Every core sink sees a root gate copy, two distribution levels and one
# leaf driver below the root mux. A leaf driver is a buffer on ungated
# sinks or a copy of a unit clock gate on that unit's sinks, so that the
# unit gates stand at the leaves instead of adding a stage. Copies of a
# gate share its enable and test enable nets. The root gate is copied in
# the same way at the die centre, since one sdlclkp_4 cannot drive every
# first-level buffer within the budget. The sizes are derived in the
# specification's core clock budget.
set core_root_fan     4
set core_first_count  32
set core_first_fan    4
set core_first_cell   sky130_fd_sc_hd__clkbuf_16
set core_second_cell  sky130_fd_sc_hd__buf_16
set core_second_fan   11
set core_second_span  500.0
set core_far          800.0
set core_far_pull     0.4
set core_leaf_cell    sky130_fd_sc_hd__clkbuf_8
set core_free_leaf    24
set core_free_span    300.0
set core_gated_leaf   10
set core_gated_span   150.0

set root_gate [find_inst {^u_core_root_gate[./]}]
set root_box  [$root_gate getBBox]
set core_net  [[$root_gate findITerm GCLK] getNet]
set mux_net   [[$root_gate findITerm CLK] getNet]

proc group_span {group} {
  global dbu
  set xs [lmap entry $group {lindex $entry 0}]
  set ys [lmap entry $group {lindex $entry 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Halves a group until each part holds at most limit entries within span
proc split_within {group limit span} {
  if {[llength $group] <= 1 || ([llength $group] <= $limit && [group_span $group] <= $span)} {
    return [list $group]
  }
  set parts {}
  foreach half [bisect $group] {
    if {[llength $half] > 0} {
      lappend parts {*}[split_within $half $limit $span]
    }
  }
  return $parts
}

# Halves groups until there are count of them
proc split_count {entries count} {
  set groups [list $entries]
  while {[llength $groups] < $count} {
    set next {}
    foreach group $groups {
      lappend next {*}[lsearch -all -inline -not -exact [bisect $group] {}]
    }
    if {[llength $next] == [llength $groups]} break
    set groups $next
  }
  return $groups
}

proc centroid {entries} {
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries]))}]
  return [list $x $y]
}

# Connects a driver at the entries' centroid to them, and returns the
# driver's input as an entry
proc drive_group {inst input output entries net_name} {
  global block
  lassign [centroid $entries] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $output] connect $net
  foreach entry $entries {
    [lindex $entry 2] connect $net
  }
  return [list $x $y [$inst findITerm $input]]
}

proc copy_gate {gate name} {
  global block
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  return $copy
}

# Sinks by gate: the ungated ones on the root gate's output, and those of
# every unit gate
set sink_groups [dict create free {}]
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    dict set sink_groups $inst [collect_loads [[$inst findITerm GCLK] getNet] unused]
  } else {
    dict lappend sink_groups free $iterm
  }
}

# Leaf drivers
set leaf_inputs {}
foreach {key loads} $sink_groups {
  foreach iterm $loads {
    $iterm disconnect
  }
  set entries [lmap iterm $loads {concat [pin_centre $iterm] [list $iterm]}]
  if {$key eq "free"} {
    set groups [split_within $entries $core_free_leaf $core_free_span]
  } else {
    set groups [split_within $entries $core_gated_leaf $core_gated_span]
    [$key findITerm CLK] disconnect
    set old_net [[$key findITerm GCLK] getNet]
    [$key findITerm GCLK] disconnect
    odb::dbNet_destroy $old_net
  }
  set copies 0
  foreach group $groups {
    set index [llength $leaf_inputs]
    if {$key eq "free"} {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $core_leaf_cell] core_leaf_$index]
      lappend leaf_inputs [drive_group $driver A X $group core_leaf_${index}_net]
    } else {
      set driver [expr {$copies == 0 ? $key : [copy_gate $key "[$key getName]_copy$copies"]}]
      lappend leaf_inputs [drive_group $driver CLK GCLK $group core_leaf_${index}_net]
      incr copies
    }
  }
  puts "cts: core leaves for [expr {$key eq "free" ? "ungated sinks" : [$key getName]}]: [llength $groups], [llength $loads] sinks"
}

# Distribution levels. Second-level drivers stand at their leaves'
# centroid, or 40% of the way back to the root gate where that lies more
# than 800 um from it, which shares a long branch between the two levels.
# First-level drivers stand beside the root gate.
lassign [centre_of $root_gate] root_x root_y
set first_inputs {}
set second_count 0
foreach group [split_count $leaf_inputs $core_first_count] {
  set second_inputs {}
  foreach part [split_within $group $core_second_fan $core_second_span] {
    set name core_tree_2_$second_count
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $core_second_cell] $name]
    lassign [drive_group $driver A X $part ${name}_net] x y input
    if {abs($x - $root_x) + abs($y - $root_y) > $core_far * $dbu} {
      set x [expr {round($x + $core_far_pull * ($root_x - $x))}]
      set y [expr {round($y + $core_far_pull * ($root_y - $y))}]
      $driver setLocation $x $y
    }
    lappend second_inputs [list $x $y $input]
    incr second_count
  }

  # A first-level buffer with more than four second-level loads missed its
  # output slew budget on the kit's extraction of run 13 (up to 0.67 ns for
  # nine loads over 1.3 mm), so such a group takes more buffers
  foreach part [split_within $second_inputs $core_first_fan 1e9] {
    set name core_tree_1_[llength $first_inputs]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $core_first_cell] $name]
    lassign [drive_group $driver A X $part ${name}_net] x y input
    $driver setLocation $root_x $root_y
    lappend first_inputs $input
  }
}

# Root gate copies in the rows above and below the root gate, each
# driving an equal share of the first level
set core_root_copies [expr {([llength $first_inputs] + $core_root_fan - 1) / $core_root_fan}]
set per_copy [expr {([llength $first_inputs] + $core_root_copies - 1) / $core_root_copies}]
for {set copy 0} {$copy < $core_root_copies} {incr copy} {
  if {$copy == 0} {
    set net $core_net
  } else {
    set gate [copy_gate $root_gate "[$root_gate getName]_copy$copy"]
    [$gate findITerm CLK] connect $mux_net
    set row [expr {(($copy + 1) / 2) * ($copy % 2 ? 2 : -2)}]
    $gate setLocation [$root_box xMin] [expr {[$root_box yMin] + round($row * 2.72 * $dbu)}]
    $gate setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_root_copy_${copy}_net]
    [$gate findITerm GCLK] connect $net
  }
  foreach input [lrange $first_inputs [expr {$copy * $per_copy}] [expr {($copy + 1) * $per_copy - 1}]] {
    $input connect $net
  }
}
puts "cts: core tree: $core_root_copies root gates, [llength $first_inputs] first-level, $second_count second-level and [llength $leaf_inputs] leaf drivers"
global_connect

set host_gate [find_inst {^u_host_root_gate[./]}]
root_beside_driver [build_tree [[$host_gate findITerm GCLK] getNet] $clock_cell $gated_leaf host_tree \
  $clock_pull $clock_load $clock_plan]
foreach unit {u_adc_mux u_aon_mux} {
  root_beside_driver [build_tree [[[find_inst "^${unit}\[./\]"] findITerm X] getNet] $clock_cell $gated_leaf \
    [string range $unit 2 end]_tree $clock_pull $clock_load $clock_plan]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Core level-2 cells
# ------------------------------------------------------------------------------

# Level 2 is built of buf_16, 0.06 ns faster at the slow corner than
# clkbuf_16 but with 13.6 fF of input against 7.4 fF and more internal
# power at the loads that a level-2 net sees. A level-2 buffer whose
# leaves' latest output lies at least core_l2_room before the core tree's
# latest takes clkbuf_16, so that only branches with time to spare slow
# down and the latest shift-mode sink keeps its place.
set core_l2_small sky130_fd_sc_hd__clkbuf_16
set core_l2_room  0.15
proc leaf_output_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    lappend arrivals [get_property [get_pins "[$inst getName]/$output"] arrival_max_rise]
  }
  return $arrivals
}
set core_l2 {}
set core_latest 0.0
foreach inst [$block getInsts] {
  if {[regexp {^core_tree_2_\d+$} [$inst getName]]} {
    set latest [tcl::mathfunc::max {*}[leaf_output_arrivals [[$inst findITerm X] getNet]]]
    lappend core_l2 [list $inst $latest]
    set core_latest [expr {max($core_latest, $latest)}]
  }
}
set core_l2_resized 0
foreach entry $core_l2 {
  lassign $entry inst latest
  if {$latest <= $core_latest - $core_l2_room} {
    replace_cell [get_cells [$inst getName]] $core_l2_small
    incr core_l2_resized
  }
}
estimate_parasitics -placement
puts [format "cts: %d of %d level-2 buffers take clkbuf_16, latest leaf output %.3f ns" $core_l2_resized [llength $core_l2] $core_latest]

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The core tree's drivers are held here to their stage's slew at ss
# (flow/clock_slew.tcl), on the placement estimate, before the balance,
# so that the balance sees the tree as it stays. Run 16's clock nets
# (make clock-nets) gave the margins. A leaf's sinks read a median 0.001 ns
# and at most 0.025 ns more on the kit's extraction than here. A target of
# 0.19 ns would have mended 169 of run 16's 909 leaves and left 2 that the
# extraction put over 0.20 ns, where 0.175 ns would have mended 328 for
# none. Trial T1 (0.175 ns here and 0.18 ns again at global route) mended
# 446 leaves, cost 3.2 mW at global route and took the skew to 0.644 ns,
# so the leaf target is 0.19 ns and the ECO mends the few left. A level-1
# output read at most 0.058 ns more on the extraction, so 0.44 ns would
# hold its 0.50 ns. The far branches' first-level buffers, which drive
# four second-level buffers over up to 1.4 mm, set the latest shift-mode
# sink: in trial D, whose clk_test trunk routed 12 ps slower than run 16's,
# the latest sink read 3.412 ns at global route behind core_tree_1_17
# (0.37 ns of output slew here, 0.42 ns at global route). The level-1
# target is therefore 0.34 ns, which splits the four widest of them once,
# each half on the same root gate copy. A level-2 net that the router
# takes round an SRAM read up to 0.18 ns more (core_tree_2_56 of run 16
# reaches its leaves above the etalon SRAMs through the 60 um channel
# between them), which no margin here covers without splitting most of
# the level, so level 2 is held to 0.34 ns here and checked again at
# global route.
set clock_slew_targets {0.34 0.34 0.19}
set clock_slew_counts {0 0 0}
for {set round 0} {$round < 4} {incr round} {
  lassign [mend_clock_slew $clock_slew_targets 1] tree_splits resized split tree_names resized_names split_names
  puts "cts: clock slew round $round: $tree_splits tree buffers split $tree_names, $resized leaves take clkbuf_16, $split leaves split"
  set clock_slew_counts [lmap count $clock_slew_counts more [list $tree_splits $resized $split] {expr {$count + $more}}]
  if {$tree_splits + $resized + $split == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: clock slew: [lindex $clock_slew_counts 0] tree buffers split, [lindex $clock_slew_counts 1] leaves resized, [lindex $clock_slew_counts 2] leaves split"

# The host, ADC and aon trees were built with buf_16 at every level. Each
# leaf-level buffer, whose loads are the sinks, takes the smallest clock
# buffer that holds its sinks to the same 0.175 ns, from its own load
# rather than by the largest cell. Levels above keep buf_16, whose delay
# sets the trees' insertion.
set small_tree_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(host|adc_mux|aon_mux)_tree_\d+_\d+$} [$inst getName]]} continue
  set sinks_only 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set sinks_only 0
    }
  }
  if {$sinks_only} {
    lappend small_tree_leaves $inst
  }
}
# Every leaf tries clkbuf_8, then clkbuf_16, and keeps buf_16 if neither
# holds its sinks
set small_tree_left $small_tree_leaves
foreach cell {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_16} {
  foreach inst $small_tree_left {
    replace_cell [get_cells [$inst getName]] $cell
  }
  estimate_parasitics -placement
  set small_tree_left [lsearch -all -inline -not -exact [lmap inst $small_tree_left {
    expr {[lindex [clock_net_loads [[$inst findITerm X] getNet]] 0] > 0.175 ? $inst : ""}}] {}]
  if {$cell ne "sky130_fd_sc_hd__buf_16"} {
    puts "cts: [expr {[llength $small_tree_leaves] - [llength $small_tree_left]}] of [llength $small_tree_leaves] host, ADC and aon leaf buffers hold their sinks with $cell or smaller"
  }
}
set small_tree_resized 0
foreach inst $small_tree_leaves {
  if {[[$inst getMaster] getName] ne $clock_cell} {
    incr small_tree_resized
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $small_tree_resized host, ADC and aon leaf buffers take a smaller cell"

# Latest arrival at each level of every tree
set levels {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*_tree)_(\d+)_\d+$} [$inst getName]  -> tree depth]} {
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set slew    [get_property [get_pins [$inst getName]/X] slew_max]
    set key [list $tree $depth]
    if {![dict exists $levels $key] || [lindex [dict get $levels $key] 0] < $arrival} {
      dict set levels $key [list $arrival $slew]
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^core_leaf_\d+_net$} [$net getName]]} continue
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $levels {core_tree 3}] || [lindex [dict get $levels {core_tree 3}] 0] < $arrival} {
    dict set levels {core_tree 3} [list $arrival [get_property $pin slew_max]]
  }
}
foreach key [lsort [dict keys $levels]] {
  puts [format "cts: %s level %d: latest %.3f ns, slew %.3f ns" {*}$key {*}[dict get $levels $key]]
}

# ------------------------------------------------------------------------------
# Tree balance
# ------------------------------------------------------------------------------

# Within the core and host domains, a group whose latest sink is early is
# delayed ahead of its root, one cell at a time, towards the latest group
# as first built. A cell goes in only where the gap is at least its delay
# at the slow corner plus 0.1 ns, so that no group passes the target and
# the latest arrival stays as built. The gaps come from placement
# estimates, and global routing moved groups by about 0.1 ns against each
# other. A core group is the sinks of one leaf driver,
# and a host group the tree below one load of the host root gate. The
# ungated registers on a mux output, the enable synchronizers of the root
# gates, are one group.
set balance_tolerance 0.45

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [regexp {^core_balance|^host_balance} [$inst getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Group roots for a domain: each load of the gate's net, and the registers
# on the mux output together
proc domain_groups {mux_net gate_net} {
  set groups {}
  set ungated {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
    lappend ungated [pin_of $iterm]
  }
  if {[llength $ungated] > 0} {
    lappend groups [list $ungated $ungated]
  }
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    lappend groups [list [list [pin_of $iterm]] [tree_sinks [[$inst findITerm $output] getNet]]]
  }
  return $groups
}

# Core groups: every leaf driver, and the registers on the mux output
# together
proc core_leaf_groups {mux_net} {
  global block
  set groups {}
  set ungated {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
    lappend ungated [pin_of $iterm]
  }
  if {[llength $ungated] > 0} {
    lappend groups [list $ungated $ungated]
  }
  foreach net [$block getNets] {
    if {![regexp {^core_leaf_\d+_net$} [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    lappend groups [list [list [pin_of [$driver findITerm $input]]] [tree_sinks $net]]
  }
  return $groups
}

proc group_latency {group} {
  return [tcl::mathfunc::max {*}[lmap pin [lindex $group 1] {get_property $pin arrival_max_rise}]]
}

proc balance_domain {name groups} {
  global block dbu balance_tolerance
  set touched [lmap group $groups {expr 0}]
  set target 1e9
  for {set round 0} {$round < 24} {incr round} {
    set latencies [lmap group $groups {group_latency $group}]

    # The target follows the groups that are not delayed yet, since a delay
    # cell that unloads a long wire can speed the others up
    set untouched [lmap latency $latencies flag $touched {expr {$flag ? 0.0 : $latency}}]
    if {[lsearch $touched 0] >= 0} {
      set target [expr {min($target, [tcl::mathfunc::max {*}$untouched])}]
    }
    puts [format "cts: %s balance round %d to %.3f ns: %s" $name $round $target [join [lmap group $groups latency $latencies {
      format "%s %.3f" [get_full_name [lindex $group 0 0]] $latency}] ", "]]
    set inserted 0
    set next {}
    set flags {}
    foreach group $groups latency $latencies flag $touched {
      set gap [expr {$target - $latency}]
      set cell ""
      if {$gap > 1.2} {
        set cell sky130_fd_sc_hd__clkdlybuf4s50_2
      } elseif {$gap > 0.8} {
        set cell sky130_fd_sc_hd__clkdlybuf4s25_2
      } elseif {$gap > $balance_tolerance} {
        set cell sky130_fd_sc_hd__clkbuf_2
      }
      if {$cell ne ""} {
        set load [sta::sta_to_db_pin [lindex $group 0 0]]
        lassign [centre_of [$load getInst]] x y
        set buffer ${name}_balance_${round}_$inserted
        insert_buffer -load_pins [lindex $group 0] -buffer_cell $cell \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]] \
          -buffer_name $buffer -net_name ${buffer}_net
        set driver [[$load getNet] getFirstOutput]
        lset group 0 [list [pin_of [[$driver getInst] findITerm A]]]
        set flag 1
        incr inserted
      }
      lappend next $group
      lappend flags $flag
    }
    set groups $next
    set touched $flags
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
}

set core_mux [find_inst {^u_core_mux[./]}]
set host_mux [find_inst {^u_host_mux[./]}]
balance_domain core [core_leaf_groups [[$root_gate findITerm CLK] getNet]]
balance_domain host [domain_groups [[$host_mux findITerm X] getNet] [[$host_gate findITerm GCLK] getNet]]


# ------------------------------------------------------------------------------
# Test clock branches
# ------------------------------------------------------------------------------

# In shift mode clk_test reaches every register through its domain's mux,
# and registers on port paths must arrive within 1.2 ns of their mean. The
# test input of a mux whose tree is more than test_spread earlier than the
# latest is delayed, one cell at a time, until it is within test_spread of
# it. Delay past that would only lengthen the shift-mode insertion.
create_clock -name test_branches -period 40.0 [get_ports clk_test]
set_propagated_clock [get_clocks test_branches]
estimate_parasitics -placement

proc shift_mean {mux} {
  set sinks [tree_sinks [[$mux findITerm X] getNet]]
  set sum 0.0
  foreach pin $sinks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set tree [expr {$sum / [llength $sinks] - [get_property [pin_of [$mux findITerm A0]] arrival_max_rise]}]
  return [expr {[get_property [pin_of [$mux findITerm A1]] arrival_max_rise] + $tree}]
}

set test_spread 0.8
set test_muxes [lmap unit {u_core_mux u_adc_mux u_host_mux u_aon_mux} {find_inst "^${unit}\[./\]"}]
for {set round 0} {$round < 16} {incr round} {
  set means [lmap mux $test_muxes {shift_mean $mux}]
  set target [expr {[tcl::mathfunc::max {*}$means] - $test_spread}]
  puts [format "cts: test branches round %d: %s" $round [join [lmap mux $test_muxes mean $means {
    format "%s %.3f" [$mux getName] $mean}] ", "]]
  set inserted 0
  foreach mux $test_muxes mean $means {
    set gap [expr {$target - $mean}]
    if {$gap < $balance_tolerance} continue
    set cell [expr {$gap > 0.9 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    lassign [centre_of $mux] x y
    set buffer "[regsub {[./]u_cell$} [$mux getName] {}]_test_delay_$round"
    insert_buffer -load_pins [pin_of [$mux findITerm A1]] -buffer_cell $cell \
      -location [list [micron $x] [expr {[micron $y] + 5.44}]] -buffer_name $buffer -net_name ${buffer}_net
    incr inserted
  }
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}
delete_clock [get_clocks test_branches]

# ------------------------------------------------------------------------------
# Scan enable and test mode trees
# ------------------------------------------------------------------------------

# Both are constant in every mode, so no later repair sees their nets, and
# in run 08's trial routing took 48 scan-enable pins to 1.70 ns of slew.
# Each gets its own buffer tree below its port buffer, with leaves of up
# to 48 pins split until their pins and a tenth of their span stay
# within 80.
foreach port {scan_en test_mode} {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  build_tree [[$port_buffer findITerm X] getNet] sky130_fd_sc_hd__buf_8 48 ${port}_tree 0.5 80.0
}
detailed_placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $project_root/flow/cpa_func.sdc
estimate_parasitics -placement

# Scan enable and test mode are freed for repair_design alone, since nets
# that are constant under case analysis are skipped, and each one reaches
# thousands of pins. Tie cells that synthesis shares across hundreds of
# pins are split first.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Skew on the worst paths
# ------------------------------------------------------------------------------

# This runs after the constraints are read again and the design is
# repaired, since before that a few unbuffered nets read tens of ns.
# Run 16's worst func paths at ss, 0.20 to 0.43 ns after sign-off, all ran
# from one register to the queue of the resampler, whose capture clock
# came up to 0.37 ns before the launch clock at sign-off and 0.12 ns
# before it on this stage's estimate. The capture leaf of each of the
# worst register paths, where its sinks' latest arrival lies at least
# skew_gap below the launch leaf's, is delayed by one clkbuf_2 (about
# 0.2 ns here) if that stays within the latest group as balanced, so that
# the latest shift-mode sink does not move, and if the paths that start
# at its sinks keep skew_room more slack than the worst path into them.
# Hold on the paths into a delayed leaf is repaired with the rest.
set skew_cell  sky130_fd_sc_hd__clkbuf_2
set skew_delay 0.25
set skew_gap   0.08
set skew_room  0.50
set skew_window 0.30

# The leaf driver whose net reaches an instance's clock pin, or ""
proc clock_leaf_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^core_leaf_\d+_net} [$net getName]]} {
      return ""
    }
    return [[$net getFirstOutput] getInst]
  }
  return ""
}

proc leaf_sinks {driver} {
  set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  return [lmap iterm [[[$driver findITerm $output] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [pin_of $iterm] : [continue]}}]
}

proc leaf_latency {driver} {
  return [tcl::mathfunc::max {*}[lmap pin [leaf_sinks $driver] {get_property $pin arrival_max_rise}]]
}

proc worst_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
  return [expr {[llength $paths] == 0 ? 1e9 : [get_property [lindex $paths 0] slack]}]
}

set core_target [tcl::mathfunc::max {*}[lmap group [core_leaf_groups [[$root_gate findITerm CLK] getNet]] {group_latency $group}]]
set skewed {}
for {set round 0} {$round < 3} {incr round} {
  # The paths are read out before any edit, which leaves them stale. Only
  # paths that start and end at a core leaf's sinks count.
  set worst ""
  set candidates {}
  foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 100 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set points [get_property $path points]
    set from [sta::sta_to_db_pin [get_property [lindex $points 0] pin]]
    set to [sta::sta_to_db_pin [get_property [lindex $points end] pin]]
    if {$from in {NULL ""} || $to in {NULL ""}} continue
    set launch [clock_leaf_of [$from getInst]]
    set capture [clock_leaf_of [$to getInst]]
    if {$launch eq "" || $capture eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack > $worst + $skew_window} break
    lappend candidates [list $slack $launch $capture]
  }
  puts [format "cts: skew round %d: %d paths between core leaves within %.2f ns of the worst, %s ns" $round \
    [llength $candidates] $skew_window $worst]
  set done {}
  set inserted 0
  foreach candidate $candidates {
    lassign $candidate slack launch capture
    if {[$capture getName] in $skewed || [$capture getName] in $done} continue
    lappend done [$capture getName]
    set gap [expr {[leaf_latency $launch] - [leaf_latency $capture]}]
    set room [expr {$core_target - [leaf_latency $capture]}]
    if {$gap < $skew_gap || $room < $skew_delay} continue
    set outgoing [worst_from [leaf_sinks $capture]]
    if {$outgoing < $slack + $skew_room} continue
    set input [expr {[$capture findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    lassign [centre_of $capture] x y
    set buffer core_balance_skew_[llength $skewed]
    insert_buffer -load_pins [pin_of [$capture findITerm $input]] -buffer_cell $skew_cell \
      -location [list [micron $x] [expr {[micron $y] + 2.72}]] -buffer_name $buffer -net_name ${buffer}_net
    puts [format "cts: %s ahead of %s: slack %.3f ns, launch %s %.3f ns later, %.3f ns to the latest group, %.3f ns from its sinks" \
      $buffer [$capture getName] $slack [$launch getName] $gap $room $outgoing]
    lappend skewed [$capture getName]
    incr inserted
  }
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [llength $skewed] capture leaves delayed for the worst paths"

lassign [reset_tree_figures ss] min_ss max_ss slew_ss
lassign [reset_tree_figures ff] min_ff max_ff slew_ff
puts [format "cts: reset tree: ss %.3f to %.3f ns, ff %.3f to %.3f ns, slew %.3f ns" \
  $min_ss $max_ss $min_ff $max_ff $slew_ss]
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
