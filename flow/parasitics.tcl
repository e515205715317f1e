# ------------------------------------------------------------------------------
# parasitics.tcl
# Extraction of the routed database for each corner that the stages load
# ------------------------------------------------------------------------------

# Each cell corner takes the kit's rules for its RC corner: max for ss,
# written to <base>.spef, which every reader takes unless a corner has a
# file of its own, and min for ff, written to <base>_ff.spef. The ECO read
# the platform's rcx_patterns.rules for both corners until run 13: they gave
# the slowest net of run 12 (a flip-flop output with 24 antenna diodes)
# 1.442 ns of slew at ss, where the kit's max rules give 1.556 ns, so the
# ECO's slew repair did not see a net over the 1.5 ns limit.
proc write_parasitics {base} {
  foreach {rc spef} [list max $base.spef min ${base}_ff.spef] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
  }
}

# The parasitics of one corner: <base>_<corner>.spef where it exists,
# else <base>.spef
proc corner_parasitics {spef corner} {
  set own [file rootname $spef]_$corner.spef
  if {[file exists $own]} {
    return $own
  }
  return $spef
}
