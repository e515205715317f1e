# ------------------------------------------------------------------------------
# clock_layers.tcl
# Clock distribution routes lifted from met1 and met2 to met3 and met4
# ------------------------------------------------------------------------------

# The global router does not hold the core tree's distribution nets to the
# clock layers (met3 and met4) that set_routing_layers gives it: on run
# 17_clock_stage's global-route database, 21 of the 580 distribution nets
# had 2,753 um of guides on met1 and met2 (counting guides longer than one
# gcell), core_tree_2_5_net among them with 421 um of met2 in the channel
# between the gas banks, and the detailed router follows the guides. On
# met2 a wire has 5.7 times the resistance per um of met4 in the kit's
# rules.
#
# The ECO's incremental routes do the same to the nets that they route
# again: run 17's ECO resized core_leaf_6, and its driver's net,
# core_tree_2_5_net, then ran its 890 um on met1 and met2 and took 0.184 ns
# of wire to the leaves, against 0.096 ns before the ECO.
#
# lift_clock_routes reads the global routes of every distribution net (a
# clock net that drives no flip-flop, latch or macro clock pin and has no
# detailed wires, so that a routed net keeps its wires), and moves each run
# of met1 or met2 wires of min_um or more two layers up, to met3 or met4.
# The vias at its points move up with it, and where a run meets a pin, the
# pin's vias stay and a via stack joins them to the run. The routes are
# read back into the global router, which writes them as the detailed
# router's guides at the end of its next run. Returns the count of nets
# changed, the um moved and the nets' names.
#
# Trunks, the nets from a clock port's buffer to its tree's root, stay as
# the router laid them. In trial L on run 17's placement, which lifted
# them, the clk_test trunk to the core mux ran 995 um on met4 and had
# 0.230 pF on the kit's extraction against run 17's 0.195 pF, and the core
# mux's output came 0.063 ns later in shift mode. Run 18, which left them,
# got the same route for it (1,000 um on met4, 0.234 pF), so the trunk's
# delay rests on the router, not on this lift.

# A trunk: its driver's input comes from a port
proc clock_trunk {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set in [$iterm getNet]
    if {$in ne "NULL" && [llength [$in getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc clock_distribution_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[clock_trunk $net]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name   [$master getName]
      if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* $name])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

proc lift_clock_routes {work_dir {min_um 20.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set min_len [expr {$min_um * $dbu}]
  set all_file  $work_dir/clock_layers_all.segs
  set lift_file $work_dir/clock_layers_lift.segs
  set wanted [dict create]
  foreach net [clock_distribution_nets] {
    dict set wanted [$net getName] 1
  }
  ::grt::write_segments $all_file

  # Segments of the distribution nets, as {x1 y1 l1 x2 y2 l2}
  set routes [dict create]
  set in [open $all_file r]
  set name ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "("} continue
    if {$line eq ")"} {
      set name ""
      continue
    }
    if {![regexp {^-?\d+ -?\d+ \S+ -?\d+ -?\d+ \S+$} $line]} {
      if {[regexp {^-?\d+ } $line]} {
        error "lift_clock_routes: unparsed segment line: $line"
      }
      set name [expr {[dict exists $wanted $line] ? $line : ""}]
      if {$name ne ""} {
        dict set routes $name {}
      }
      continue
    }
    if {$name ne ""} {
      dict lappend routes $name [split $line " "]
    }
  }
  close $in

  set order {li1 met1 met2 met3 met4}
  set moved_nets 0
  set moved_um 0.0
  set names {}
  set lifted [dict create]
  dict for {name segs} $routes {
    set new_segs $segs
    set changed 0
    foreach low {met1 met2} {
      set mid  [lindex $order [expr {[lsearch $order $low] + 1}]]
      set high [lindex $order [expr {[lsearch $order $low] + 2}]]
      set below [lindex $order [expr {[lsearch $order $low] - 1}]]
      # Wires on this layer, and what touches each point of the layer
      set cand [dict create]
      set touch [dict create]
      set i 0
      foreach s $new_segs {
        lassign $s x1 y1 l1 x2 y2 l2
        if {$l1 eq $l2 && $l1 eq $low && ($x1 != $x2 || $y1 != $y2)} {
          dict set cand $i 1
        }
        foreach {x y l} [list $x1 $y1 $l1 $x2 $y2 $l2] {
          if {$l eq $low} {
            dict lappend touch "$x $y" $i
          }
        }
        incr i
      }
      # Runs: connected groups of these wires, lifted at min_len or more
      set seen [dict create]
      set added {}
      foreach c [dict keys $cand] {
        if {[dict exists $seen $c]} continue
        set run [list $c]
        dict set seen $c 1
        set k 0
        while {$k < [llength $run]} {
          lassign [lindex $new_segs [lindex $run $k]] x1 y1 l1 x2 y2 l2
          foreach p [list "$x1 $y1" "$x2 $y2"] {
            foreach j [dict get $touch $p] {
              if {[dict exists $cand $j] && ![dict exists $seen $j]} {
                dict set seen $j 1
                lappend run $j
              }
            }
          }
          incr k
        }
        set len 0
        set points [dict create]
        foreach j $run {
          lassign [lindex $new_segs $j] x1 y1 l1 x2 y2 l2
          set len [expr {$len + abs($x2 - $x1) + abs($y2 - $y1)}]
          dict set points "$x1 $y1" 1
          dict set points "$x2 $y2" 1
        }
        if {$len < $min_len} continue
        foreach j $run {
          lassign [lindex $new_segs $j] x1 y1 l1 x2 y2 l2
          lset new_segs $j [list $x1 $y1 $high $x2 $y2 $high]
        }
        # At each point, a via up to the next layer moves up with the run;
        # a via from below (a pin) stays, and a stack joins it to the run
        dict for {p -} $points {
          lassign $p x y
          foreach j [dict get $touch $p] {
            if {[dict exists $cand $j]} continue
            lassign [lindex $new_segs $j] a b la e f lb
            if {[lsort [list $la $lb]] eq [lsort [list $low $mid]]} {
              lset new_segs $j [list $a $b $mid $e $f $high]
            } else {
              lappend added [list $x $y $low $x $y $mid] [list $x $y $mid $x $y $high]
            }
          }
        }
        set changed 1
        set moved_um [expr {$moved_um + double($len) / $dbu}]
      }
      lappend new_segs {*}$added
    }
    if {$changed} {
      incr moved_nets
      lappend names $name
      # Vias that the lift made twice are written once
      set unique [dict create]
      foreach s $new_segs {
        lassign $s x1 y1 l1 x2 y2 l2
        if {$x1 == $x2 && $y1 == $y2 && [lsearch $order $l1] > [lsearch $order $l2]} {
          set s [list $x2 $y2 $l2 $x1 $y1 $l1]
        }
        dict set unique $s 1
      }
      dict set lifted $name [dict keys $unique]
    }
  }

  # The router reads back every net's route, since read_segments drops the
  # routes of nets that its file leaves out
  if {$moved_nets > 0} {
    set in  [open $all_file r]
    set out [open $lift_file w]
    set name ""
    while {[gets $in line] >= 0} {
      set text [string trim $line]
      if {$text eq ")"} {
        if {$name ne ""} {
          foreach seg [dict get $lifted $name] {
            puts $out [join $seg " "]
          }
        }
        set name ""
        puts $out $line
        continue
      }
      if {$text ne "(" && ![regexp {^-?\d+ } $text]} {
        set name [expr {[dict exists $lifted $text] ? $text : ""}]
        puts $out $line
        continue
      }
      if {$name eq "" || $text eq "("} {
        puts $out $line
      }
    }
    close $in
    close $out
    ::grt::read_segments $lift_file
  }
  file delete $all_file $lift_file
  return [list $moved_nets [format %.1f $moved_um] $names]
}
