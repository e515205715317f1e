# ------------------------------------------------------------------------------
# layer_rc.tcl
# Wire and via parasitics fitted to the kit's extraction
# ------------------------------------------------------------------------------

# Resistance and capacitance per um of min-width wire, and resistance per
# cut, fitted to every routed net of run 19_core_mux against the kit's max
# rules (ss) and min rules (ff), in kohm and pF. The platform's figures lie
# near the min rules' resistance, so that global route read the latest
# shift-mode core sink 0.15 ns early at ss. li1 and met5 carry no signal
# route: their resistance is the rules' own and their capacitance the
# platform's. via4 keeps the technology LEF's resistance.
set fitted_rc {
  ss {
    li1  {9.098e-02 1.499e-04}  met1 {1.670e-03 1.788e-04}  met2 {1.666e-03 1.731e-04}
    met3 {2.310e-04 2.059e-04}  met4 {2.312e-04 1.862e-04}  met5 {2.416e-05 1.541e-04}
    mcon 9.448e-03  via 4.796e-03  via2 3.578e-03  via3 2.887e-04  via4 5.800e-06
  }
  ff {
    li1  {5.114e-02 1.499e-04}  met1 {9.395e-04 1.509e-04}  met2 {9.374e-04 1.387e-04}
    met3 {1.263e-04 1.735e-04}  met4 {1.264e-04 1.625e-04}  met5 {1.436e-05 1.541e-04}
    mcon 9.361e-03  via 4.667e-03  via2 3.486e-03  via3 3.258e-04  via4 5.800e-06
  }
}

# Every scene of the session takes the figures of its corner, named by the
# scene's suffix
foreach scene [sta::scenes] {
  set corner [lindex [split $scene _] end]
  dict for {name value} [dict get $fitted_rc $corner] {
    if {[llength $value] == 2} {
      set_layer_rc -corner $scene -layer $name -resistance [lindex $value 0] -capacitance [lindex $value 1]
    } else {
      set_layer_rc -corner $scene -via $name -resistance $value
    }
  }
}
