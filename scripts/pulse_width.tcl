# ------------------------------------------------------------------------------
# pulse_width.tcl
# Clock pulse widths at gate and root mux outputs
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corner_setup.tcl]

set mode func
read_sdc $project_root/flow/cpa_$mode.sdc
set parasitics [read_parasitics]

# ------------------------------------------------------------------------------
# Clock outputs
# ------------------------------------------------------------------------------

set root_muxes {u_core_mux clk_core u_adc_mux clk_adc u_host_mux clk_host u_aon_mux clk_aon}

set outputs {}
foreach {mux clock} $root_muxes {
  set inst [$block findInst $mux.u_cell]
  if {$inst eq "NULL"} {
    error "pulse_width: no root mux $mux.u_cell"
  }
  dict set outputs $mux.u_cell/X $clock
}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    dict set outputs [$inst getName]/GCLK ""
  }
}

# Nearest clock output upstream of a pin, through buffers and inverters
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[dict exists $::outputs $name]} {
      return $name
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Gates take the clock of the root mux above them
set sources {}
foreach pin [dict keys $outputs] {
  if {[string match */GCLK $pin]} {
    dict set sources $pin [source_of [sta::sta_to_db_pin [get_pins [string map {/GCLK /CLK} $pin]]]]
  } else {
    dict set sources $pin ""
  }
}
foreach pin [dict keys $outputs] {
  set upstream $pin
  while {[dict get $outputs $upstream] eq "" && [dict get $sources $upstream] ne ""} {
    set upstream [dict get $sources $upstream]
  }
  if {[dict get $outputs $upstream] eq ""} {
    error "pulse_width: $pin reaches no root mux"
  }
  dict set outputs $pin [dict get $outputs $upstream]
}

# ------------------------------------------------------------------------------
# Liberty checks at the sinks
# ------------------------------------------------------------------------------

# The exceptions between clocks are dropped and arrivals found first, since
# otherwise this OpenSTA reports no width check at all. Those exceptions act
# on data paths only.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      unset_path_exceptions -from $from -to $to
    }
  }
}
report_worst_slack -max > /dev/null
set checks_file [file rootname $::env(FLOW_REPORT)]_checks.txt
report_check_types -min_pulse_width -format end -max_count 1000000 -no_line_splits > $checks_file

set sinks {}
set handle [open $checks_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin phase required actual]} {
    lappend sinks [list $pin $phase $required $actual]
  }
}
close $handle
if {[llength $sinks] == 0} {
  error "pulse_width: no pulse width check in $checks_file"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Widths at a pin come from its early and late arrivals, without the common
# path credit that the sink checks take.
proc widths {pin clock} {
  set period [get_property [get_clocks $clock] period]
  set sta_pin [get_pins $pin]
  foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall slew_max_rise slew_max_fall} {
    set value [get_property $sta_pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "pulse_width: no $property at $pin"
    }
    set $property $value
  }
  list [expr {$arrival_min_fall - $arrival_max_rise}] [expr {$period + $arrival_min_rise - $arrival_max_fall}] \
    [expr {max($slew_max_rise, $slew_max_fall)}]
}

# The gates' own Liberty limit, a low pulse at CLK against its slew, is not
# among the checks that OpenSTA reports, so the table carries the width and
# slew for the report to judge.
set library $cell_libs/[dict get $corner_libs $corner]
set report [open $::env(FLOW_REPORT) w]
puts $report "# pulse widths, mode $mode, corner $corner, parasitics $parasitics, library $library"
puts $report "row\tpin\tmaster\tsource\tclock\tphase\tslew_ns\trequired_ns\tactual_ns"
foreach pin [lsort [dict keys $outputs]] {
  set clock [dict get $outputs $pin]
  set source [expr {[dict get $sources $pin] eq "" ? "-" : [dict get $sources $pin]}]
  set master [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster]
  lassign [widths $pin $clock] high low
  puts $report [format "output\t%s\t%s\t%s\t%s\thigh\t-\t-\t%.3f" $pin [$master getName] $source $clock $high]
  puts $report [format "output\t%s\t%s\t%s\t%s\tlow\t-\t-\t%.3f" $pin [$master getName] $source $clock $low]
  if {[string match */GCLK $pin]} {
    set clock_pin [string map {/GCLK /CLK} $pin]
    lassign [widths $clock_pin $clock] high low slew
    puts $report [format "gate\t%s\t%s\t%s\t%s\tlow\t%.3f\t-\t%.3f" $clock_pin [$master getName] $source $clock $slew $low]
  }
}

set unplaced 0
foreach sink $sinks {
  lassign $sink pin phase required actual
  set source [source_of [sta::sta_to_db_pin [get_pins $pin]]]
  if {$source eq ""} {
    incr unplaced
    set source "-"
    set clock "-"
  } else {
    set clock [dict get $outputs $source]
  }
  puts $report [format "sink\t%s\t-\t%s\t%s\t%s\t-\t%.3f\t%.3f" $pin $source $clock $phase $required $actual]
}
close $report
puts "pulse_width: [dict size $outputs] outputs, [llength $sinks] sink checks, $unplaced without an output"
