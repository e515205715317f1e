# ------------------------------------------------------------------------------
# report_reset.tcl
# Recovery and removal at every reset pin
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
# Worst path to each pin
# ------------------------------------------------------------------------------

# A pin may end paths in more than one group, so the worst is kept. Path
# objects die at the next search, so each one is read at once.
set checks {recovery max removal min}
foreach {check delay} $checks {
  set worst($check) {}
  set sources($check) {}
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
      dict set sources($check) $pin $start
    }
  }
  if {[dict size $worst($check)] == 0} {
    error "report_reset: no $check check found on [llength $reset_pins] pins"
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set report [open $::env(FLOW_REPORT) w]
puts $report "# reset timing, mode $mode, corner $corner, parasitics $parasitics"
puts $report [format "%-6s %-6s %-9s %6s %6s %8s %9s %8s" \
  mode corner check pins timed untimed worst_ns failing]
foreach {check delay} $checks {
  set slacks [dict values $worst($check)]
  puts $report [format "%-6s %-6s %-9s %6d %6d %8d %9.3f %8d" $mode $corner $check \
    [llength $reset_pins] [llength $slacks] [expr {[llength $reset_pins] - [llength $slacks]}] \
    [tcl::mathfunc::min {*}$slacks] [count_failing $slacks]]
}

# By start point, which names the synchronizer or port behind each tree
puts $report ""
puts $report "# by start point"
puts $report [format "%-9s %6s %9s %8s  %s" check pins worst_ns failing start]
foreach {check delay} $checks {
  set groups {}
  dict for {pin start} $sources($check) {
    dict lappend groups $start [dict get $worst($check) $pin]
  }
  foreach start [lsort [dict keys $groups]] {
    set slacks [dict get $groups $start]
    puts $report [format "%-9s %6d %9.3f %8d  %s" $check [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [count_failing $slacks] $start]
  }
}

# Pins that no path of the mode reaches, such as a synchronizer's own
# stages where the SDC releases removal from the port
puts $report ""
puts $report "# untimed pins"
foreach {check delay} $checks {
  foreach name [lsort $names] {
    if {![dict exists $worst($check) $name]} {
      puts $report [format "%-9s %s" $check $name]
    }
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
