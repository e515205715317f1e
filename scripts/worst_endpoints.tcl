# ------------------------------------------------------------------------------
# worst_endpoints.tcl
# The worst setup endpoints of one mode at one corner, with the clock
# paths expanded
# ------------------------------------------------------------------------------

# One corner is loaded, as sign-off does (flow/corner_setup.tcl), with the
# extraction of FLOW_SPEF. The report goes to FLOW_REPORT for
# scripts/worst_endpoints.py.
source [file join [file dirname [info script]] .. flow corner_setup.tcl]
read_sdc $project_root/flow/cpa_$::env(FLOW_MODE).sdc
read_parasitics
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 3 > $::env(FLOW_REPORT)
