# ------------------------------------------------------------------------------
# route.tcl
# Global route with antenna repair, or detailed route with fill
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(FLOW_SCENES) modes
source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set out_base [file rootname $::env(FLOW_OUT)]
set out_dir  [file dirname $::env(FLOW_OUT)]

if {$::env(FLOW_STEP) eq "global"} {

  # ----------------------------------------------------------------------------
  # Global route
  # ----------------------------------------------------------------------------

  # Lower layers are reserved harder than the stock 0.2, which routes the
  # SRAM channels without overflow. Set here only, because the placer reads
  # the same figures and would inflate the cells.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10

  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $out_dir/global_route_congestion.rpt

  # Clock distribution runs on met1 and met2 go up to met3 and met4
  # (flow/clock_layers.tcl), after each full route and once more at the
  # end, for nets that the incremental routes laid again
  proc lift_and_report {when} {
    lassign [lift_clock_routes [file dirname $::env(FLOW_OUT)]] nets um names
    puts "route: clock routes lifted $when: $nets nets, $um um $names"
  }
  lift_and_report "after the first route"

  # ----------------------------------------------------------------------------
  # Repair with global-route parasitics
  # ----------------------------------------------------------------------------

  # Cells that repair adds or moves are legalized and their nets routed
  # again incrementally. Slew is repaired with 35% in hand: the three long
  # nets that reached run 13's ECO within 5% of the limit read 1.15 to
  # 1.17 ns here and 1.46 to 1.55 ns on the kit's extraction after the
  # detailed route, which bent them and gave them up to 24 antenna diodes.
  # The core tree is checked again on global-route parasitics
  # (flow/clock_slew.tcl), where the clock-tree stage's estimate missed
  # nets that the router takes round an SRAM. With the fitted layer RC
  # (flow/layer_rc.tcl) the long clock nets of run 19_core_mux read their
  # loads' slew 0.02 to 0.03 ns under the kit's extraction after detailed
  # route, so the distribution levels' targets are the budget less 0.03 ns
  # (0.47 and 0.37 ns). Leaves are not mended here. A global route puts a
  # via stack and a wire to the gcell's centre at every pin, so short leaf
  # nets read high: in trial B of run 20 a leaf target of 0.19 ns resized or
  # split 238 leaves, where the extraction after detailed route of run 19
  # put 5 over 0.20 ns.
  # The new drivers and nets are routed by a second global route of the
  # whole block: the incremental one stopped on the new nets (EST-0104 with
  # the edits inside its session, a crash in detailed placement with them
  # ahead of it).
  #
  # A second round may split a second-level half again. Its two loads can
  # lie on two sides of an SRAM, each reached round a different face: in
  # trial G of run 20 core_tree_2_56 kept core_leaf_76 and the etalon
  # port-0 gate after one split, at 0.413 ns.
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -global_routing
    lassign [mend_clock_slew {0.47 0.37 {}} 1] tree_splits resized split tree_names resized_names split_names
    puts "route: round $round: $tree_splits tree buffers split $tree_names"
    if {$tree_splits == 0} break
    detailed_placement
    estimate_parasitics -placement
    global_route -congestion_iterations 30 -allow_congestion -verbose
    lift_and_report "after clock slew round $round"
    set ::clock_split_done [lsearch -all -inline -regexp $::clock_split_done {^core_tree_1_}]
  }
  estimate_parasitics -global_routing
  repair_design -slew_margin 35 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  # Hold is repaired with 0.12 ns in hand, since the detailed route of run
  # 08's trial moved the shift-mode skew between the ADC and core trees by
  # about that much at ff
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  repair_timing -hold -hold_margin 0.12
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  # ----------------------------------------------------------------------------
  # Antennas
  # ----------------------------------------------------------------------------

  # Diodes on the reset tree leave its timing as built, so its nets are
  # released for them
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }

  # Repair reroutes the nets it touches, which stops at the first overflow
  # unless congestion is allowed there too
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_placement
  global_connect

  # Diodes load the nets that they protect, so slew and load are repaired
  # once more
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 20
  detailed_placement
  global_route -end_incremental -allow_congestion
  check_placement -verbose
  global_connect

  # The lifted routes are written as guides when a route ends
  lift_and_report "at the end"
  global_route -start_incremental
  global_route -end_incremental -allow_congestion

  # ----------------------------------------------------------------------------
  # Core trunk
  # ----------------------------------------------------------------------------

  # The 1 mm trunk from clk_core_trunk to the root gates is held to one
  # met4 guide over at least nine tenths of its rise to the lowest root
  # gate copy, so that the detailed router lays one straight wire on the
  # clock layer. In run 17 global route gave the trunks 228 to 407 um of
  # met2, and the wire reached 883 ohm against 464 to 605 ohm on met4.
  set trunk_driver ""
  foreach inst [$block getInsts] {
    if {[regexp {^clk_core_trunk[0-9]*$} [$inst getName]]} {
      set trunk_driver $inst
    }
  }
  if {$trunk_driver eq ""} {
    error "route: no core trunk buffer"
  }
  set trunk_net [[$trunk_driver findITerm X] getNet]
  set rise_min [[$trunk_driver getBBox] yMax]
  set rise_max 1e12
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      set rise_max [expr {min($rise_max, [[$iterm getBBox] yMin])}]
    }
  }
  set longest 0
  foreach guide [$trunk_net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] eq "met4"} {
      set longest [expr {max($longest, [$box yMax] - [$box yMin])}]
    }
  }
  puts [format "route: core trunk %s rises %.1f um, longest met4 guide %.1f um" [$trunk_net getName] \
    [expr {($rise_max - $rise_min) / double($dbu)}] [expr {$longest / double($dbu)}]]
  if {$longest < 0.9 * ($rise_max - $rise_min)} {
    error "route: the core trunk's global route leaves met4"
  }

  # ----------------------------------------------------------------------------
  # Results
  # ----------------------------------------------------------------------------

  estimate_parasitics -global_routing -spef_file $out_base.spef
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(FLOW_OUT)

} else {

  # ----------------------------------------------------------------------------
  # Detailed route
  # ----------------------------------------------------------------------------

  detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

  # Long nets that the router bent can break the antenna rule again, so
  # diodes go in and the touched nets are routed again, up to five times,
  # with a wider margin each round, since in run 08 one net still broke
  # the rule after three rounds at 10%.
  # The diodes are legalized with the cells around them locked, since
  # repair places them beside tie cells without the tie cells' padding.
  for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
      }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin [expr {10 + 10 * $round}]
    foreach inst $placed {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $out_dir/route_antenna.rpt
  write_db ${out_base}_routed.odb

  # ----------------------------------------------------------------------------
  # Keep-out
  # ----------------------------------------------------------------------------

  # No signal wire on met1 to met4 may enter the monitor's square and its
  # 2 um margin, which the placement blockage and the routing obstructions
  # both cover.
  set keepout ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq ""} {
    error "route: no keep-out blockage found"
  }
  set intruders {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set inside 0
    while {!$inside && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [lsearch $keepout_layers [$layer getName]] < 0} continue
        if {[$shape xMin] < [$keepout xMax] && [$shape xMax] > [$keepout xMin] &&
            [$shape yMin] < [$keepout yMax] && [$shape yMax] > [$keepout yMin]} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend intruders [$net getName]
    }
  }
  if {[llength $intruders] > 0} {
    error "route: [llength $intruders] nets cross the keep-out: [lrange $intruders 0 9]"
  }
  puts "route: keep-out free of met1 to met4 wires"

  # ----------------------------------------------------------------------------
  # Fill and results
  # ----------------------------------------------------------------------------

  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose

  # The router's patches are lost once parasitics are extracted, so the
  # database and DEF are written first.
  write_db $::env(FLOW_OUT)
  write_def $out_base.def
  write_parasitics $out_base
}
