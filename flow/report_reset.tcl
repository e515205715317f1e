# ------------------------------------------------------------------------------
# report_reset.tcl
# Reset timing and reset trees by domain
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_setup.tcl]

set mode $::env(FLOW_MODE)
read_sdc $project_root/flow/cpa_$mode.sdc
set parasitics [read_parasitics]

set reset_pins [all_registers -async_pins]
if {[llength $reset_pins] == 0} {
  error "report_reset: no asynchronous reset pins found"
}
set names [lmap pin $reset_pins {get_full_name $pin}]

proc count_failing {slacks} {
  set failing 0
  foreach slack $slacks {
    incr failing [expr {$slack < 0}]
  }
  return $failing
}

# ------------------------------------------------------------------------------
# Domain and tree source of each pin
# ------------------------------------------------------------------------------

proc is_tree_cell {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$} [[$inst getMaster] getName]]
}

# First driver behind the buffers and delay cells of a net
proc tree_source {net} {
  global source_of_net
  if {![info exists source_of_net($net)]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
      set source_of_net($net) [tree_source [[[$driver getInst] findITerm A] getNet]]
    } elseif {$driver ne "NULL"} {
      set source_of_net($net) "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } elseif {[llength [$net getBTerms]] > 0} {
      set source_of_net($net) [[lindex [$net getBTerms] 0] getName]
    } else {
      error "report_reset: reset net [$net getName] has no driver"
    }
  }
  return $source_of_net($net)
}

# A root mux is followed on its functional input (A0), so that a register
# keeps its domain in shift mode, where clk_test drives every root
proc clock_domain {net} {
  global domain_of_net
  if {![info exists domain_of_net($net)]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq "" || ![regexp {^clk_(\w+)$} [$port getName] -> domain]} {
        error "report_reset: clock net [$net getName] comes from no clock port"
      }
      set domain_of_net($net) $domain
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_cell $inst]} {
        set input A
      } elseif {[string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
        set input CLK
      } elseif {[string match *__mux2_* $master]} {
        set input A0
      } else {
        error "report_reset: clock net [$net getName] ends at [$driver getName] ($master)"
      }
      set domain_of_net($net) [clock_domain [[$inst findITerm $input] getNet]]
    }
  }
  return $domain_of_net($net)
}

foreach pin $reset_pins name $names {
  set iterm [sta::sta_to_db_pin $pin]
  set clock_pin ""
  foreach register_pin [[$iterm getInst] getITerms] {
    if {[$register_pin isClocked]} {
      set clock_pin $register_pin
    }
  }
  if {$clock_pin eq ""} {
    error "report_reset: $name has no clock pin"
  }
  set domain [clock_domain [$clock_pin getNet]]
  dict set domain_of $name $domain
  dict lappend domain_pins $domain $name
  dict set source_of $name [tree_source [$iterm getNet]]
}
set domains [lsort [dict keys $domain_pins]]

# ------------------------------------------------------------------------------
# Worst path to each pin
# ------------------------------------------------------------------------------

# Arrival at the end of a path less the arrival at the tree source
proc tree_delay {path source} {
  set points [get_property $path points]
  set end [get_property [lindex $points end] arrival]
  foreach point [lreverse $points] {
    if {[get_full_name [get_property $point pin]] eq $source} {
      return [expr {$end - [get_property $point arrival]}]
    }
  }
  error "report_reset: path to [get_full_name [get_property $path endpoint]] misses its tree source $source"
}

# A pin may end paths in more than one group, so the worst is kept. Path
# objects die at the next search, so each one is read at once.
set checks {recovery max removal min}
foreach {check delay} $checks {
  set worst($check) {}
  set starts($check) {}
  set delays($check) {}
  foreach path [find_timing_paths -to $reset_pins -path_delay $delay \
                  -group_path_count [expr {2 * [llength $reset_pins]}] -endpoint_path_count 1] {
    set pin   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "report_reset: unreadable $check slack '$slack' at $pin"
    }
    if {![dict exists $worst($check) $pin] || $slack < [dict get $worst($check) $pin]} {
      dict set worst($check) $pin $slack
      dict set starts($check) $pin $start
      dict set delays($check) $pin [tree_delay $path [dict get $source_of $pin]]
    }
  }
  if {[dict size $worst($check)] == 0} {
    error "report_reset: no $check check found on [llength $reset_pins] pins"
  }

  # The search gives unconstrained paths only where no pin has a constrained
  # one, so the untimed pins are searched again alone. Their paths name the
  # start and still give the tree delay.
  set free_starts($check) {}
  set untimed_pins {}
  foreach pin $reset_pins name $names {
    if {![dict exists $worst($check) $name]} {
      lappend untimed_pins $pin
    }
  }
  if {[llength $untimed_pins] == 0} continue
  foreach path [find_timing_paths -to $untimed_pins -path_delay $delay -unconstrained \
                  -group_path_count [expr {2 * [llength $untimed_pins]}] -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $free_starts($check) $pin]} continue
    dict set free_starts($check) $pin [get_full_name [get_property $path startpoint]]
    dict set delays($check) $pin [tree_delay $path [dict get $source_of $pin]]
  }
}

# ------------------------------------------------------------------------------
# Tree figures of each pin
# ------------------------------------------------------------------------------

# The late delay comes from the recovery path and the early one from the
# removal path. A pin that lacks either is left out and the table counts it.
set trees {}
foreach pin $reset_pins name $names {
  if {![dict exists $delays(recovery) $name] || ![dict exists $delays(removal) $name]} continue
  dict set trees $name [list [dict get $delays(removal) $name] [dict get $delays(recovery) $name] \
    [get_property $pin slew_max]]
}

proc tree_row {figures} {
  set early [lmap entry $figures {lindex $entry 0}]
  set late  [lmap entry $figures {lindex $entry 1}]
  set slews [lmap entry $figures {lindex $entry 2}]
  return [format "%6d %13.3f %13.3f %8.3f" [llength $figures] [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$slews]]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set report [open $::env(FLOW_REPORT) w]
puts $report "# reset timing, mode $mode, corner $corner, parasitics $parasitics"
puts $report [format "%-6s %-6s %-6s %-9s %6s %6s %8s %9s %8s" \
  mode corner domain check pins timed untimed worst_ns failing]
foreach domain $domains {
  set pins [dict get $domain_pins $domain]
  foreach {check delay} $checks {
    set slacks {}
    foreach name $pins {
      if {[dict exists $worst($check) $name]} {
        lappend slacks [dict get $worst($check) $name]
      }
    }
    set worst_slack [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    puts $report [format "%-6s %-6s %-6s %-9s %6d %6d %8d %9s %8d" $mode $corner $domain $check \
      [llength $pins] [llength $slacks] [expr {[llength $pins] - [llength $slacks]}] \
      $worst_slack [count_failing $slacks]]
  }
}

# Arrival at each reset pin less the arrival at the first cell ahead of its
# buffers, which is a bypass mux, a reset gate or a reset port
puts $report ""
puts $report "# reset trees by domain"
puts $report [format "%-6s %-6s %-6s %6s %13s %13s %8s" \
  mode corner domain pins delay_min_ns delay_max_ns slew_ns]
foreach domain $domains {
  set figures {}
  foreach name [dict get $domain_pins $domain] {
    if {[dict exists $trees $name]} {
      lappend figures [dict get $trees $name]
    }
  }
  if {[llength $figures] == 0} {
    puts $report [format "%-6s %-6s %-6s %6d %13s %13s %8s" $mode $corner $domain 0 - - -]
    continue
  }
  puts $report [format "%-6s %-6s %-6s %s" $mode $corner $domain [tree_row $figures]]
}

# Each tree by its source, with the start points of its recovery paths
puts $report ""
puts $report "# reset trees by source"
puts $report [format "%-6s %6s %13s %13s %8s  %-12s %s" \
  domain pins delay_min_ns delay_max_ns slew_ns source start]
set groups {}
dict for {name entry} $trees {
  dict lappend groups [list [dict get $domain_of $name] [dict get $source_of $name]] $name
}
foreach key [lsort [dict keys $groups]] {
  lassign $key domain source
  set members [dict get $groups $key]
  set tree_starts {}
  foreach name $members {
    if {[dict exists $starts(recovery) $name]} {
      lappend tree_starts [dict get $starts(recovery) $name]
    }
  }
  set tree_starts [lsort -unique $tree_starts]
  puts $report [format "%-6s %s  %-12s %s" $domain [tree_row [lmap name $members {dict get $trees $name}]] \
    $source [join $tree_starts ,]]
}

# By start point, which names the synchronizer or port behind each tree
puts $report ""
puts $report "# by start point"
puts $report [format "%-9s %6s %9s %8s  %s" check pins worst_ns failing start]
foreach {check delay} $checks {
  set groups {}
  dict for {pin start} $starts($check) {
    dict lappend groups $start [dict get $worst($check) $pin]
  }
  foreach start [lsort [dict keys $groups]] {
    set slacks [dict get $groups $start]
    puts $report [format "%-9s %6d %9.3f %8d  %s" $check [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [count_failing $slacks] $start]
  }
}

# Pins without a check in the mode, such as a synchronizer's own stages where
# the SDC releases removal from the port
puts $report ""
puts $report "# untimed pins"
puts $report [format "%-9s %-6s %s  %s" check domain pin reason]
foreach {check delay} $checks {
  foreach name [lsort $names] {
    if {[dict exists $worst($check) $name]} continue
    if {[dict exists $free_starts($check) $name]} {
      set reason "unconstrained from [dict get $free_starts($check) $name]"
    } else {
      set reason "no path reaches the pin"
    }
    puts $report [format "%-9s %-6s %s  %s" $check [dict get $domain_of $name] $name $reason]
  }
}
close $report

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set paths [file rootname $::env(FLOW_REPORT)]_paths.txt
report_checks -to $reset_pins -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $paths
report_checks -to $reset_pins -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} >> $paths
