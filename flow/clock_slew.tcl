# ------------------------------------------------------------------------------
# clock_slew.tcl
# Slew of the core clock tree's drivers: check, resize and split
# ------------------------------------------------------------------------------

# The core tree's drivers are held to the output slew of their stage in
# the budget at ss (specification, core clock budget): 0.50 ns at the
# first level, 0.40 ns at the second and 0.20 ns at the sinks of a leaf,
# which keeps the clock slew limit at tt. The clock-tree stage, global
# route and the ECO each apply the same rules with the parasitics that
# they have and a margin for the extraction after detailed route, which
# the run record derives from run 16 (clock nets, section 1).

# The loads of a net as {x y iterm}, and their worst slew
proc clock_net_loads {net} {
  set worst 0.0
  set entries [clock_net_entries $net]
  foreach entry $entries {
    set iterm [lindex $entry 2]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [list $worst $entries]
}

# The input loads of a net as {x y iterm}, without timing. Antenna diodes
# are no loads: counted as inputs, they took the half of core_tree_2_56's
# pins that the ECO of run 19_core_mux split off, and both leaves stayed.
proc clock_net_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]
        || [string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} continue
    set box [$iterm getBBox]
    lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $entries
}

# A driver is split by giving a new cell of its kind, connected to the
# same inputs, the half of its loads on one side of the median along the
# loads' longer spread. The new net takes the name given and the old
# net's type. With at_centroid, each half's driver moves to the centroid
# of its loads; without it, the new cell is placed on the old one.
proc split_clock_driver {driver net entries name net_name inputs at_centroid} {
  global block
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  foreach pin $inputs {
    [$twin findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  set half_net [odb::dbNet_create $block $net_name]
  $half_net setSigType [$net getSigType]
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $half_net
    }
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  foreach entry [lrange $sorted $half end] {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $half_net
  }
  set box [$driver getBBox]
  set places [list $twin [list [$box xMin] [$box yMin]]]
  if {$at_centroid} {
    set places {}
    foreach inst [list $driver $twin] part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $part {lindex $entry 0}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]] / double([llength $part]))}]
      lappend places $inst [list $x $y]
    }
  }
  foreach {inst xy} $places {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
  }
  return $twin
}

# A distribution buffer is split once: a half whose slew is still over
# its target is held by its wire, which a second split beside the root
# gate does not shorten. Nor is a driver of a single load split.
set ::clock_split_done {}

# The rules, applied to the parasitics loaded, against the targets
# {first second leaf} in ns at ss; an empty leaf target leaves the leaves. A level-1 or level-2 buffer over its
# target is split, its new half placed on it, since level-1 buffers stand
# beside the root gates and level-2 buffers at their leaves' centroid or
# pulled towards the root. A leaf over its target takes clkbuf_16 if it
# is a clkbuf_8; a clkbuf_16 leaf or a copy of a unit gate, already the
# largest clock gate, is split, each half placed at its sinks' centroid
# when at_centroid is set. The check reads every slew before any edit,
# so that global route can open its incremental session between the two.
proc plan_clock_slew {targets} {
  global block
  lassign $targets first_target second_target leaf_target
  set stage_target [dict create 1 $first_target 2 $second_target]
  set actions {}
  foreach inst [$block getInsts] {
    if {![regexp {^core_tree_([12])_\d+$} [$inst getName] -> level]} continue
    if {[$inst getName] in $::clock_split_done
        || [llength [clock_net_entries [[$inst findITerm X] getNet]]] < 2} continue
    set slew [get_property [get_pins "[$inst getName]/X"] slew_max]
    if {$slew > [dict get $stage_target $level]} {
      lappend actions [list tree $inst $slew $level]
    }
  }
  foreach net [expr {$leaf_target eq "" ? {} : [$block getNets]}] {
    if {![regexp {^core_leaf_\d+_net} [$net getName]]} continue
    set worst [lindex [clock_net_loads $net] 0]
    if {$worst <= $leaf_target} continue
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_8"} {
      lappend actions [list resize $driver $worst]
    } elseif {[llength [clock_net_entries $net]] >= 2} {
      lappend actions [list leaf $driver $worst]
    } else {
      puts "clock_slew: [$driver getName] drives one sink at [format %.3f $worst] ns and is left"
    }
  }
  return $actions
}

# Returns the counts {tree_splits leaf_resizes leaf_splits} and the names
# changed in each
proc apply_clock_slew {actions at_centroid} {
  global block
  set next_index {1 0 2 0}
  set leaf_index 0
  set copies 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^core_tree_([12])_(\d+)$} $name -> level index]} {
      dict set next_index $level [expr {max([dict get $next_index $level], $index + 1)}]
    } elseif {[regexp {_copy(\d+)$} $name -> number]} {
      set copies [expr {max($copies, $number)}]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^core_leaf_(\d+)_net} [$net getName] -> index]} {
      set leaf_index [expr {max($leaf_index, $index + 1)}]
    }
  }
  set clkbuf_16 [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set names [dict create tree {} resize {} leaf {}]
  foreach action $actions {
    lassign $action kind inst slew level
    dict lappend names $kind "[$inst getName] ([format %.3f $slew] ns)"
    switch $kind {
      tree {
        set net [[$inst findITerm X] getNet]
        set name core_tree_${level}_[dict get $next_index $level]
        dict incr next_index $level
        split_clock_driver $inst $net [clock_net_entries $net] $name ${name}_net {A} 0
        lappend ::clock_split_done [$inst getName] $name
      }
      resize {
        $inst swapMaster $clkbuf_16
      }
      leaf {
        set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
        set net [[$inst findITerm $output] getNet]
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
          incr copies
          set name "[regsub {_copy\d+$} [$inst getName] {}]_copy$copies"
          set inputs {CLK GATE SCE}
        } else {
          set name core_leaf_$leaf_index
          set inputs {A}
        }
        split_clock_driver $inst $net [clock_net_entries $net] $name core_leaf_${leaf_index}_net \
          $inputs $at_centroid
        incr leaf_index
      }
    }
  }
  return [list [llength [dict get $names tree]] [llength [dict get $names resize]] [llength [dict get $names leaf]] \
    [dict get $names tree] [dict get $names resize] [dict get $names leaf]]
}

proc mend_clock_slew {targets at_centroid} {
  return [apply_clock_slew [plan_clock_slew $targets] $at_centroid]
}
