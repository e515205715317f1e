# ------------------------------------------------------------------------------
# report_modes.tcl
# Worst slack per path group in one mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]

set mode $::env(FLOW_MODE)
read_sdc $project_root/flow/cpa_$mode.sdc
estimate_parasitics -placement

set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-6s %-12s %10s %10s %8s" mode group setup_ss hold_ff failing]
# Path objects die at the next search, so each slack is read at once
proc worst_slack {args} {
  set paths [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach clock [all_clocks] {
  set group [get_name $clock]
  set setup_slack [worst_slack -path_group $group -path_delay max -scenes ss]
  set hold_slack  [worst_slack -path_group $group -path_delay min -scenes ff]
  set failing [llength [find_timing_paths -path_group $group -path_delay max -scenes ss \
    -group_path_count 100000 -slack_max 0]]
  puts $report [format "%-6s %-12s %10s %10s %8d" $mode $group $setup_slack $hold_slack $failing]
}
set failing [llength [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -slack_max 0]]
puts $report [format "%-6s %-12s %10s %10s %8d" $mode all \
  [worst_slack -path_delay max -scenes ss] [worst_slack -path_delay min -scenes ff] $failing]
close $report

report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} \
  > [file rootname $::env(FLOW_REPORT)]_paths.txt
report_checks -unconstrained -path_delay max -scenes ss -group_path_count 1 -format end \
  > [file rootname $::env(FLOW_REPORT)]_unconstrained.txt
report_check_types -max_slew -max_capacitance -violators \
  > [file rootname $::env(FLOW_REPORT)]_electrical.txt
