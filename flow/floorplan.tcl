# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, keep-out, macros, pins and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_setup.tcl]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is the frozen one of the settings. The utilization that this
# netlist gives in it is reported here and by the floorplan check.
set keepout_area [expr {($die_width * $keepout_fraction) ** 2}]
set free_area    [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $keepout_area}]
puts [format "floorplan: utilization %.1f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
set m $core_margin

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/make_tracks.tcl

set core      [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# Square for the SoC's process and temperature monitor at the north-west
# corner: no cells and no met1 to met4 inside it, met5 may cross.
set keepout_side [expr {$die_width * $keepout_fraction}]
set keepout [list 0 [expr {$die_height - $keepout_side}] $keepout_side $die_height]
set keepout_dbu {}
foreach value $keepout {
  lappend keepout_dbu [expr {round($value * $dbu)}]
}

# pdngen ends a strap on its own grid, up to a fraction of a micron inside
# an obstruction, so the routing obstruction reaches 2 um past the square on
# its two inner sides. The placement blockage covers the same area, since a
# cell in that band could reach its pins only through the obstruction (run
# 08 placed a buffer there and got a met1 short).
lassign $keepout_dbu keepout_x0 keepout_y0 keepout_x1 keepout_y1
set wire_margin [expr {round(2.0 * $dbu)}]
odb::dbBlockage_create $block $keepout_x0 [expr {$keepout_y0 - $wire_margin}] \
  [expr {$keepout_x1 + $wire_margin}] $keepout_y1
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    $keepout_x0 [expr {$keepout_y0 - $wire_margin}] [expr {$keepout_x1 + $wire_margin}] $keepout_y1
}

# Rows that reach into the keep-out or its margin start again east of
# both, far enough that the met1 rails' line ends stay outside too.
set keepout_ymin [expr {$keepout_y0 - $wire_margin}]
set keepout_xmax [expr {$keepout_x1 + $wire_margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_ymin || [$box xMin] >= $keepout_xmax} continue
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set start   [expr {[$box xMin] + int(ceil(double($keepout_xmax + $dbu - [$box xMin]) / $spacing)) * $spacing}]
  set count   [expr {([$box xMax] - $start) / $spacing}]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $count $spacing
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Rows along the data flow from west to east. Etalon banks and axis map 1
# are mirrored so that their port-1 data faces the central band, and the
# lower basis macro is mirrored so that both port-0 edges face one channel.
set macro_plan {
  u_bank_etalon_0 north MX
  u_bank_etalon_1 north MX
  u_axis_map_1    north MX
  u_bank_gas_0    south R0
  u_bank_gas_1    south R0
  u_axis_map_0    south R0
  u_basis_0       basis MX
  u_basis_1       basis R0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc find_macro {macros unit} {
  foreach inst $macros {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro found for $unit"
}

# Top edges sit 0.8 um above a multiple of 6.9 um, which routed cleanly
# past the SRAMs' pins; other offsets overflowed at their mouths.
proc top_below {limit} {
  global macro_top_pitch macro_top_offset
  return [expr {floor(($limit - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
}
proc top_above {limit} {
  global macro_top_pitch macro_top_offset
  return [expr {ceil(($limit - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
}
proc on_sites {x} {
  return [expr {round($x / 0.46) * 0.46}]
}

set north_x [on_sites [expr {$keepout_side + $macro_channel + 1.0}]]
set south_x [on_sites [expr {$core_xmin + $macro_edge_gap + 1.0}]]
set placed  {}

# place_macro snaps to the pin grid by up to a micron, so each next macro
# starts from the placed edge with that much to spare.
foreach {unit row orientation} $macro_plan {
  set inst   [find_macro $macros $unit]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  switch $row {
    north {
      set x $north_x
      set y [expr {[top_below [expr {$core_ymax - $macro_edge_gap}]] - $height}]
    }
    south {
      set x $south_x
      set y [expr {[top_above [expr {$core_ymin + $macro_edge_gap + $height}]] - $height}]
    }
    basis {
      set x [on_sites [expr {$core_xmax - $macro_edge_gap - $width}]]
      if {![info exists basis_top]} {
        set y [expr {[top_above [expr {$core_ymin + $macro_edge_gap + $height}]] - $height}]
      } else {
        set y [expr {[top_above [expr {$basis_top + $macro_channel + 1.0 + $height}]] - $height}]
      }
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # place_macro snaps to the pin tracks in y as well, by up to a micron, so
  # the pin edge is put back at its offset above the global-route grid.
  $inst setPlacementStatus PLACED
  set origin [$inst getOrigin]
  $inst setOrigin [lindex $origin 0] [expr {[lindex $origin 1] + round(($y - [[$inst getBBox] yMin] / double($dbu)) * $dbu)}]
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend placed [list $unit {*}$box]
  puts [format "floorplan: %s %s at (%.2f, %.2f), top edge %.2f um above the 6.9 um grid" $unit $orientation \
    [lindex $box 0] [lindex $box 1] [expr {fmod([lindex $box 3], $macro_top_pitch)}]]
  switch $row {
    north { set north_x [on_sites [expr {[lindex $box 2] + $macro_channel + 1.0}]] }
    south { set south_x [on_sites [expr {[lindex $box 2] + $macro_channel + 1.0}]] }
    basis { set basis_top [lindex $box 3] }
  }
}

# Every pair of macros keeps a routing channel between them
foreach first $placed {
  foreach second $placed {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first  name1 ax1 ay1 ax2 ay2
    lassign $second name2 bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {max($gap_x, $gap_y) < $macro_channel - 0.5} {
      error [format "floorplan: %s and %s are %.1f um apart" $name1 $name2 [expr {max($gap_x, $gap_y)}]]
    }
  }
}
if {$north_x - $macro_channel > $core_xmax} {
  error "floorplan: the north row runs past the core"
}

# Soft blockages over the channels between the macros of a row keep the
# placer from filling their mouths.
foreach {first second} {u_bank_etalon_0 u_bank_etalon_1 u_bank_etalon_1 u_axis_map_1
                         u_bank_gas_0 u_bank_gas_1 u_bank_gas_1 u_axis_map_0} {
  set a [lsearch -inline -index 0 $placed $first]
  set b [lsearch -inline -index 0 $placed $second]
  set channel [odb::dbBlockage_create $block \
    [expr {round([lindex $a 3] * $dbu)}] [expr {round([lindex $a 2] * $dbu)}] \
    [expr {round([lindex $b 1] * $dbu)}] [expr {round([lindex $a 4] * $dbu)}]]
  $channel setSoft
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# The core root mux and gate sit at the die centre while the pins are
# placed, which sets the pins' order. The gate stays there, so that the
# core tree is as short in every direction as the die allows, and the mux
# then moves to its clock ports (below).
set centre_x [on_sites [expr {$die_width / 2.0}]]
set centre_y [expr {round($die_height / 2.0 / 2.72) * 2.72}]
set core_roots {}
foreach unit {u_core_mux u_core_root_gate} {
  foreach inst [$block getInsts] {
    if {[regexp "^${unit}\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      place_on_row $inst [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
      $inst setPlacementStatus FIRM
      dict set core_roots $unit $inst
      set centre_x [expr {$centre_x + 8.28}]
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set west_pins  [get_ports {clk_adc adc_data[*] adc_trigger adc_sleep}]
set east_pins  [get_ports {clk_host s_axis_* m_axis_*}]
set south_pins [get_ports {rst_* pm_* test_mode scan_en scan_in[*] scan_out[*]}]

# The core clock and the test clock enter below the root mux, so that
# their trunks are as short as the die allows.
set root_pins [get_ports {clk_core clk_test clk_aon}]
set keepout_bottom [expr {$die_height - $keepout_side}]
set_io_pin_constraint -pin_names $root_pins  -region [format "bottom:%.2f-%.2f" \
  [expr {$die_width / 2.0 - 40.0}] [expr {$die_width / 2.0 + 40.0}]]
set_io_pin_constraint -pin_names $west_pins  -region [format "left:0-%.2f" [expr {$keepout_bottom - 20.0}]]
set_io_pin_constraint -pin_names $east_pins  -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2

# The root gate takes the place that the clock-tree stage gave it beside
# a mux2_8, and the mux ends at the midpoint of clk_core and clk_test in
# the first row above them.
set root_gate [dict get $core_roots u_core_root_gate]
set core_mux [dict get $core_roots u_core_mux]
foreach inst [list $core_mux $root_gate] {
  $inst setPlacementStatus PLACED
}
place_on_row $root_gate [expr {[[$root_gate getBBox] xMin] + round(2.30 * $dbu)}] [[$root_gate getBBox] yMin]
set ports_x 0
foreach port {clk_core clk_test} {
  set pin [[$block findBTerm $port] getBBox]
  set ports_x [expr {$ports_x + ([$pin xMin] + [$pin xMax]) / 4}]
}
place_on_row $core_mux [expr {$ports_x - [[$core_mux getMaster] getWidth]}] [$core yMin]
foreach inst [list $core_mux $root_gate] {
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f)" [$inst getName] [expr {[[$inst getBBox] xMin] / double($dbu)}] \
    [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Edge clock roots
# ------------------------------------------------------------------------------

# The ADC mux stands at the west edge and the host mux and root gate at the
# east edge, beside their clock ports and logic.
foreach {port units} {clk_adc {u_adc_mux} clk_host {u_host_mux u_host_root_gate}} {
  set pin [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set y [expr {$core_ymin + round(($pin_y - $core_ymin) / 2.72) * 2.72}]
  if {[$pin xMin] == 0} {
    set x [on_sites [expr {$core_xmin + 10.0}]]
    set step 8.28
  } else {
    set x [on_sites [expr {$core_xmax - 20.0}]]
    set step -8.28
  }
  foreach unit $units {
    foreach inst [$block getInsts] {
      if {[regexp "^${unit}\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        place_on_row $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $step}]
      }
    }
  }
  puts [format "floorplan: %s roots at y %.2f um" $port $y]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# No row within 7.5 um of a macro's top or bottom edge, so that the
# global-route cells that hold the SRAM pins keep every track for them.
# With 2 um, repair buffers settled in those cells and overflowed them.
cut_rows -halo_width_x 2 -halo_width_y 7.5
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# ------------------------------------------------------------------------------
# Pin bands
# ------------------------------------------------------------------------------

# Soft blockages along the pin edges leave the SRAMs' data pins the tracks
# that a full row of cells would take. The detailed placer treats a partial
# blockage as a hard one, taps included, so these are soft.
set pin_band 12.0
foreach entry $placed {
  lassign $entry unit x1 y1 x2 y2
  foreach {low high} [list $y2 [expr {$y2 + $pin_band}] [expr {$y1 - $pin_band}] $y1] {
    set band [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($high * $dbu)}]]
    $band setSoft
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
