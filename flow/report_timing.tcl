# ------------------------------------------------------------------------------
# report_timing.tcl
# Slack per clock and corner after the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]

set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_sdc $project_root/flow/cpa_$mode.sdc

# Extracted or global-route parasitics where the stage wrote them. The
# global route writes one file for each mode and corner, and extraction
# one for each corner: the kit's max rules in <stage>.spef for ss and its
# min rules in <stage>_ff.spef.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set base [file rootname $::env(FLOW_SPEF)]
  foreach {corner extracted} [list ss $::env(FLOW_SPEF) ff ${base}_ff.spef] {
    set spef ${base}_${mode}_$corner.spef
    if {![file exists $spef]} {
      set spef $extracted
    }
    if {![file exists $spef]} {
      error "report_timing: no parasitics for $corner in $mode ($spef)"
    }
    read_spef -corner $corner $spef
    lappend parasitics "$corner [file tail $spef]"
  }
  set parasitics [join $parasitics ", "]
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Path objects die at the next search, so each slack is read at once
proc worst_slack {args} {
  set paths [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc failing {args} {
  return [llength [find_timing_paths -group_path_count 100000 -slack_max 0 {*}$args]]
}

set report [open $::env(FLOW_REPORT) w]
puts $report "parasitics: $parasitics"
puts $report [format "%-6s %-13s %9s %9s %9s %9s %8s %8s" \
  mode group setup_ss setup_ff hold_ss hold_ff fail_max fail_min]

# Recovery and removal are the asynchronous group
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
  set row {}
  foreach {delay scene} {max ss max ff min ss min ff} {
    lappend row [worst_slack -path_group $group -path_delay $delay -scenes $scene]
  }
  lappend row [failing -path_group $group -path_delay max] [failing -path_group $group -path_delay min]
  puts $report [format "%-6s %-13s %9s %9s %9s %9s %8d %8d" $mode $group {*}$row]
}
set row {}
foreach {delay scene} {max ss max ff min ss min ff} {
  lappend row [worst_slack -path_delay $delay -scenes $scene]
}
lappend row [failing -path_delay max] [failing -path_delay min]
puts $report [format "%-6s %-13s %9s %9s %9s %9s %8d %8d" $mode all {*}$row]

# Electrical limits, counted from the violator lists
set details [file rootname $::env(FLOW_REPORT)]
foreach check {max_slew max_capacitance max_fanout} {
  report_check_types -$check -violators > ${details}_$check.txt
  set handle [open ${details}_$check.txt]
  set violations [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  puts $report [format "%-6s %-13s %9d" $mode $check $violations]
}
close $report

report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} > ${details}_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew cap fanout} > ${details}_hold.txt
report_checks -path_group asynchronous -path_delay min_max -group_path_count 2 -format full_clock_expanded \
  > ${details}_reset.txt
