# ------------------------------------------------------------------------------
# eco.tcl
# Hold and slew repair on the routed database, and the route of its changes
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_layers.tcl]

# The incremental route lays the clock distribution nets that it routes
# again on met1 and met2 as well, so these are lifted (flow/clock_layers.tcl)
# and the route run once more, which writes them as guides
proc lift_eco_clock_routes {} {
  lassign [lift_clock_routes [file dirname $::env(FLOW_OUT)]] nets um names
  puts "eco: clock routes lifted: $nets nets, $um um $names"
  if {$nets > 0} {
    global_route -start_incremental
    global_route -end_incremental
  }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set out_base [file rootname $::env(FLOW_OUT)]
set out_dir  [file dirname $::env(FLOW_OUT)]

if {$::env(FLOW_STEP) eq "repair"} {

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  # Repair works on one mode (FLOW_MODE) at both corners, with the SDC read
  # after the extraction. Port budgets count from the clock arrival at a
  # reference register that the SDC picks when it is read, and a two-mode
  # session must read its SDCs before any parasitics: so read, the repair
  # at global route of run 09 saw the shift-mode output ports met at hold,
  # which missed by up to 0.18 ns on the extraction.
  foreach corner {ss ff} {
    read_spef -reduce -corner $corner [corner_parasitics $::env(FLOW_SPEF) $corner]
  }
  read_sdc $project_root/flow/cpa_$::env(FLOW_MODE).sdc
  remove_fillers

  # ----------------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------------

  # Cells that exist now keep their place, so that only new and resized cells
  # move. Every net whose cells were added, resized, moved or turned, or
  # whose pins changed, is routed again.
  proc cell_state {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [cell_state $inst] [$inst getPlacementStatus]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  # The first session, in func mode, mends orientation, the clock tree,
  # slew and setup. The shift-mode session reads the same extraction, which
  # no longer fits the nets that the first one changed, so it repairs hold
  # alone.
  if {$::env(FLOW_MODE) eq "func"} {
    # Cells placed by hand at the die centre and the edges kept the orientation
    # R0 on rows that are flipped, which shorts their rails to the row's. Each
    # one takes its row's orientation.
    set flipped {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      set y [[$inst getBBox] yMin]
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || [$box xMin] > [[$inst getBBox] xMin] || [$box xMax] < [[$inst getBBox] xMax]} continue
        set allowed [expr {[$row getOrient] eq "R0" ? {R0 MY} : {MX R180}}]
        if {[lsearch $allowed [$inst getOrient]] < 0} {
          set status [$inst getPlacementStatus]
          $inst setPlacementStatus PLACED
          $inst setOrient [$row getOrient]
          $inst setPlacementStatus $status
          lappend flipped [$inst getName]
        }
        break
      }
    }
    puts "eco: [llength $flipped] cells take their row's orientation: $flipped"

    # ----------------------------------------------------------------------------
    # Clock tree
    # ----------------------------------------------------------------------------

    # The distribution levels and the leaves are held to their stage's
    # output slew on the kit's extraction: 0.50 ns at the first level, 0.40
    # ns at the second and 0.20 ns at a leaf's sinks (flow/clock_slew.tcl).
    # On the extraction of run 12 four first-level buffers left with 0.51
    # to 0.60 ns, and the latest core sink in shift mode, behind the worst
    # of them, reached 3.513 ns against 3.5 ns. The clock slew limit holds
    # at tt, which the session does not load: in run 12 every core leaf over
    # 0.15 ns at tt had more than 0.22 ns at ss, and none under 0.13 ns at
    # tt had more than 0.20 ns. The clock-tree stage and global route apply
    # the same rules with margins, so that this step is a guard whose
    # counts the run record gives.
    lassign [mend_clock_slew {0.50 0.40 0.20} 0] tree_splits resized split tree_names resized_names split_names
    puts "eco: $tree_splits tree buffers split: $tree_names"
    puts "eco: $resized clock leaves take clkbuf_16, $split leaves split"
    puts "eco: leaves resized: $resized_names"
    puts "eco: leaves split: $split_names"

    # The balance cells of a root's own group drive the synchronizers that
    # stand beside the root gate. In run 21 one clkdlybuf4s50_2 drove the
    # twelve gate enable and FIFO clear flops and left them at 202 ps at
    # tt, so a balance net over the leaf target is split like a leaf, its
    # new half placed on it. Every slew is read before the first split.
    set balance_actions {}
    foreach net [$block getNets] {
      if {![regexp {^(core|host)_balance_\d+_\d+_net} [$net getName]]} continue
      set entries [clock_net_entries $net]
      set worst [lindex [clock_net_loads $net] 0]
      if {$worst > 0.20 && [llength $entries] >= 2} {
        lappend balance_actions [list [[$net getFirstOutput] getInst] $net $entries $worst]
      }
    }
    set balance_names {}
    foreach action $balance_actions {
      lassign $action driver net entries worst
      lappend balance_names "[$driver getName] ([format %.3f $worst] ns)"
      split_clock_driver $driver $net $entries [$driver getName]_half [$net getName]_half {A} 0
    }
    puts "eco: [llength $balance_names] balance cells split: $balance_names"

    # Hold is repaired with 0.05 ns in hand: the typical corner, which the
    # session does not load, lies between the two, and the route of the new
    # wires moves the slack a little. Slew takes a margin of 5% for the
    # route of the new wires.
    repair_design -slew_margin 5

    # repair_design resizes the driver of a routed net but does not buffer
    # it: on run 13's database it resized two drivers and left the net of
    # run 12's 24 antenna diodes at 1.55 ns. A net that still has a pin
    # within the margin of the design's 1.5 ns slew limit (its SDC) gets a
    # buf_16 at its driver for all of its loads.
    set slew_limit [expr {1.5 * 0.95}]
    set slew_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set worst [lindex [clock_net_loads $net] 0]
      if {$worst > $slew_limit} {
        lappend slew_nets [list $net $driver $worst]
      }
    }
    set index 0
    foreach entry $slew_nets {
      lassign $entry net driver worst
      set box [[$driver getInst] getBBox]
      set sta_net [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
      insert_buffer -net $sta_net -buffer_cell sky130_fd_sc_hd__buf_16 \
        -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
      puts "eco: [$net getName] ([format %.3f $worst] ns) takes eco_slew_buffer_$index"
      incr index
    }
    puts "eco: $index nets over [format %.3f $slew_limit] ns of slew buffered"

    # Setup is repaired to 0.4 ns on the extraction. The floor of func setup
    # at ss is 0.2 ns, and from global route to the detailed route's
    # extraction run 18_clock_layers lost 0.44 ns on its worst path, so the
    # detailed route alone does not hold it. Run 18's detailed route left 14
    # endpoints under 0.5 ns, all from one register.
    repair_timing -setup -setup_margin 0.4
  }
  repair_timing -hold -hold_margin 0.05
  report_worst_slack -max
  report_worst_slack -min

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  # New and resized cells keep a site from every other cell, so that no
  # existing pin loses the access points that its routed wires use
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] state status
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
    if {$state ne [cell_state $inst]} {
      lappend changed $inst
    }
  }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set nets $name $net
    }
  }

  foreach name [dict keys $nets] {
    set net [dict get $nets $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets routed again"
  global_connect

  # The placed database, with the touched nets' wires removed, is what the
  # route step reads
  write_db $::env(FLOW_OUT)
  exit
}

# ------------------------------------------------------------------------------
# Guides of the repaired nets
# ------------------------------------------------------------------------------

# The nets that the repair sessions left without wires are routed globally
# in a session of their own, each created anew so that it is routed whole.
# In run 22 the func session's own incremental route stopped on the pin of
# a cell that it had not touched (GRT-0263, a pin on a gcell edge of a net
# that had gained a leaf half), while the same nets routed in a new session
# did not. A port stays with the net's name across the change.
set repaired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend repaired [list [$net getName] [$net getSigType] [$net getITerms] [$net getBTerms]]
}
global_route -start_incremental
foreach entry $repaired {
  lassign $entry name type iterms bterms
  set net [$block findNet $name]
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
}
global_route -end_incremental
lift_eco_clock_routes
global_connect
puts "eco: [llength $repaired] repaired nets routed globally"


# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The router works in windows of seven gcells, at an offset of 0 in its
# first pass and of -2 and -5 gcells later. A pin whose met1 crosses a
# window edge by a sliver with no access point in it, while its own net's
# routed met1 ends exactly on that edge, stops the route (DRT-1231). Such
# pins were all that stopped the ECO routes of runs 12 and 13, each a reset
# pin of a cell the ECO did not touch, so their nets are routed again.
proc edge_nets {} {
  global block
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set origin [lindex $xs 0]
  set step [expr {7 * $gcell}]
  set sliver [expr {[$block getDbUnitsPerMicron] / 5}]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      set box [$iterm getBBox]
      foreach offset {0 -2 -5} {
        set shift [expr {$origin + $offset * $gcell}]
        set edge [expr {int(ceil(double([$box xMin] - $shift) / $step)) * $step + $shift}]
        if {$edge <= [$box xMin] || $edge >= [$box xMax]} continue
        if {$edge - [$box xMin] > $sliver && [$box xMax] - $edge > $sliver} continue
        $path_itr begin [$net getWire]
        while {[$path_itr getNextPath $path]} {
          while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} continue
            if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
            if {[$shape xMin] == $edge || [$shape xMax] == $edge} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

set edge_released [edge_nets]
foreach net $edge_released {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $edge_released] nets ending on a router window edge inside a pin released:\
  [lmap net $edge_released {$net getName}]"

# Only the nets without wires are routed. A pin that has no access point
# stops the router (DRT-1231), and the router names such pins only in its
# log, which is complete once the session ends. The Makefile then runs
# this step again with the pins named so far in FLOW_RELEASE: every net of
# each pin's cell loses its wires and is routed from its guides. A route
# that leaves any violation fails the stage.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) ne ""} {
  set file [open $::env(FLOW_RELEASE)]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  set released 0
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin that the router named"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr released
      }
    }
  }
  if {$released == 0} {
    error "eco: the router named [llength $pins] pins without access, and none of their cells has a routed net left to release"
  }
  puts "eco: $released nets of [llength $pins] cells with pins without access released"
}

proc route_eco {report} {
  detailed_route -output_drc $report -droute_end_iter 24 -verbose 1
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$violations > 0} {
    error "eco: detailed route left $violations violations ($report)"
  }
}

route_eco $out_dir/eco_drc.rpt
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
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
  route_eco $out_dir/eco_drc.rpt
}
# repair_antennas skips a net that carries a diode already (GRT-0243), and
# in run 12 the detailed route's last round left ten such nets a few
# percent over the side-area ratio on met2. Every pin that still breaks
# the rule then gets a diode of its own beside its cell, and its net is
# routed again.
proc antenna_pins {report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
      continue
    }
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {$pin ne "" && [string match *VIOLATED* $line]} {
      dict set pins $pin $net
    }
  }
  return $pins
}

proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ {}} $name]]
  }
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] $name in the antenna report"
  }
  return $object
}

# One diode a round was not always enough: in trial L on run 17's placement
# an SRAM address pin (u_bank_etalon_1/u_macro/addr0[8]) still broke the
# rule after two such rounds, and after three more of one, two and three
# diodes, each placed at the macro's lower-left corner. A diode therefore
# goes to the pin itself, and each round gives every pin left one diode
# more than the round before, for up to four rounds.
#
# An SRAM input has only the 0.06 um2 of gate area that the run-time LEF
# gives it, so a diode_2 buys it 174 of side-area ratio, while a met4 run of
# 200 um puts 5,460 on it: that pin stayed 12% over the rule after ten
# diodes at the pin. A macro pin left over the rule therefore takes a buf_4
# just outside the macro's edge instead, and the long wire ends on the
# buffer's gate (0.2475 um2) beside its driver's diffusion.
proc buffer_macro_pin {iterm net name} {
  global block dbu
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set buffer [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType SIGNAL
  $iterm disconnect
  $iterm connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net

  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set gap [expr {round(3 * $dbu)}]
  set x [$pin xMin]
  set y [$pin yMin]
  set sides [list west [expr {[$pin xMin] - [$macro xMin]}] east [expr {[$macro xMax] - [$pin xMax]}] \
                  south [expr {[$pin yMin] - [$macro yMin]}] north [expr {[$macro yMax] - [$pin yMax]}]]
  switch [lindex [lsort -integer -stride 2 -index 1 $sides] 0] {
    west  { set x [expr {[$macro xMin] - $gap - [$master getWidth]}] }
    east  { set x [expr {[$macro xMax] + $gap}] }
    south { set y [expr {[$macro yMin] - $gap - [$master getHeight]}] }
    north { set y [expr {[$macro yMax] + $gap}] }
  }
  if {[catch {place_on_row $buffer $x $y}]} {
    $buffer setLocation $x $y
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set buffers {}
for {set round 0} {$round < 4 && [check_antennas -report_file $out_dir/eco_antenna.rpt] > 0} {incr round} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  global_route -start_incremental
  set count 0
  set buffers_before [llength $buffers]
  dict for {pin net_name} [antenna_pins $out_dir/eco_antenna.rpt] {
    set inst [find_object Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set net [find_object Net $net_name]
    set term [string range $pin [expr {[string last / $pin] + 1}] end]
    set iterm [$inst findITerm [string map {\\ {}} $term]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: no pin $pin in the antenna report's cell"
    }
    if {[[$inst getMaster] isBlock]} {
      set buffer [buffer_macro_pin $iterm $net eco_antenna_buffer_[llength $buffers]]
      lappend buffers [list $buffer $pin]
    } else {
      set box [$iterm getBBox]
      for {set k 0} {$k <= $round} {incr k} {
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_${round}_$count]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr count
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $count diodes added on pins that repair_antennas left"
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach entry [lrange $buffers $buffers_before end] {
    lassign $entry buffer pin
    set box [$buffer getBBox]
    puts [format "eco: %s takes %s at (%.2f, %.2f) um" $pin [$buffer getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  global_connect
  global_route -end_incremental
  lift_eco_clock_routes
  route_eco $out_dir/eco_drc.rpt
}
if {[check_antennas -report_file $out_dir/eco_antenna.rpt] > 0} {
  error "eco: antenna violations remain ($out_dir/eco_antenna.rpt)"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
write_def $out_base.def
write_parasitics $out_base
