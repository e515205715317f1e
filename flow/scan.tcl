# ------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# execute_dft_plan mixes clocks within a chain and scan_replace picks the
# larger Q/Q_N twins, so both steps are done here on the database.

# Clock root of each domain, and the scan ports of its chains
set scan_roots {u_core_mux clk_core u_adc_mux clk_adc u_host_mux clk_host u_aon_mux clk_aon}
set scan_ports {clk_core {0 1 2 3 4 5 6 7} clk_adc {8} clk_host {9} clk_aon {10}}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

proc scan_swap {block} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)df(rtp|stp|xtp|rbp|sbp|xbp|bbp|rtn)_(\d+)$} $master -> enable kind drive]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${enable}df${kind}_$drive]
    if {$twin eq "NULL"} {
      set twin [$db findMaster sky130_fd_sc_hd__s${enable}df${kind}_1]
    }
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master"
    }

    # The new cell takes the old one's name, so registers keep their names
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Follows a clock pin back through buffers and gates to its root mux
proc clock_domain {inst} {
  global scan_roots
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    foreach {root clock} $scan_roots {
      if {[regexp "^${root}\[./\]" [$source getName]]} {
        return $clock
      }
    }
    set input "NULL"
    foreach pin {A CLK A0} {
      if {[$source findITerm $pin] ne "NULL"} {
        set input [$source findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

proc scan_stitch {block} {
  global scan_ports
  set dbu [$block getDbUnitsPerMicron]

  # Flops by domain
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      error "scan: [$inst getName] has no known clock root"
    }
    dict lappend flops $domain $inst
  }

  # A flop whose output feeds only the next flop's data input stays right
  # ahead of it, so that no chain ends on, or taps, a synchronizer's first
  # stage.
  set next {}
  set follows {}
  dict for {domain members} $flops {
    foreach inst $members {
      set net [$inst findITerm Q]
      set net [$net getNet]
      if {$net eq "NULL"} continue
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1 || [llength [$net getBTerms]] != 0} continue
      set sink [lindex $sinks 0]
      set target [$sink getInst]
      if {[[$sink getMTerm] getName] ne "D" || ![is_scan_flop $target] || $target eq $inst} continue
      if {[dict exists $follows $target] || [clock_domain $target] ne $domain} continue
      dict set next $inst $target
      dict set follows $target $inst
    }
  }

  set scan_en [port_net $block scan_en]
  dict for {domain members} $flops {
    # Strands in order of their head's place
    set strands {}
    foreach inst $members {
      if {[dict exists $follows $inst]} continue
      set strand [list $inst]
      set seen [list $inst]
      while {[dict exists $next [lindex $strand end]]} {
        set following [dict get $next [lindex $strand end]]
        if {$following in $seen} break
        lappend strand $following
        lappend seen $following
      }
      lassign [[lindex $strand 0] getLocation] x y
      lappend strands [list $x $y $strand]
    }

    # Vertical slices of equal length, one chain each, walked in bands of
    # 40 um that turn at every band
    set ports [dict get $scan_ports $domain]
    set count [llength $ports]
    set strands [lsort -integer -index 0 $strands]
    set total [llength $members]
    set chains {}
    set chain {}
    set length 0
    foreach strand $strands {
      lappend chain $strand
      incr length [llength [lindex $strand 2]]
      if {$length >= double($total) * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
        lappend chains $chain
        set chain {}
      }
    }
    lappend chains $chain

    foreach chain $chains port $ports {
      set band [expr {40 * $dbu}]
      set keyed {}
      foreach strand $chain {
        lassign $strand x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $strand 2]]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 $keyed]

      set previous [port_net $block "scan_in\[$port\]"]
      set cells 0
      foreach entry $keyed {
        foreach inst [lindex $entry 2] {
          [$inst findITerm SCD] connect $previous
          [$inst findITerm SCE] connect $scan_en
          set previous [output_net $block $inst]
          incr cells
        }
      }
      set out [$block findBTerm "scan_out\[$port\]"]
      set old [$out getNet]
      $out disconnect
      $out connect $previous
      if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
        }
        odb::dbNet_destroy $old
      }
      puts "scan: chain $port in $domain, $cells flops"
    }
  }

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
