# ------------------------------------------------------------------------------
# check_keepout.tcl
# Keep-out check of a routed database
# ------------------------------------------------------------------------------

# The monitor's square at the north-west corner of the die (the
# specification's Floorplan section) must hold no cell and no signal wire
# on met1 to met4. The square comes from the floorplan settings, not from
# the database's blockages, so that a lost blockage is seen too. The
# detailed route stage makes the same wire check on its own database; this
# one runs on the signed database, after the ECO.
#
# FLOW_IN: database. FLOW_BAD=1 adds a met2 wire inside the square first,
# which the check must report. Prints KEEPOUT PASS or KEEPOUT FAIL.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set side [expr {round($die_width * $keepout_fraction * $dbu)}]
set x0 [$die xMin]
set x1 [expr {[$die xMin] + $side}]
set y0 [expr {[$die yMax] - $side}]
set y1 [$die yMax]
puts [format "keep-out: (%.2f, %.2f) to (%.2f, %.2f) um, layers %s" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $keepout_layers]

if {[info exists ::env(FLOW_BAD)] && $::env(FLOW_BAD) eq "1"} {
  set net [odb::dbNet_create $block keepout_probe]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
  set x [expr {($x0 + $x1) / 2 / 5 * 5}]
  $encoder addPoint $x [expr {($y0 + $y1) / 2 / 5 * 5}]
  $encoder addPoint $x [expr {($y0 + $y1) / 2 / 5 * 5 + 10 * $dbu}]
  $encoder end
  puts "keep-out: bad input, a met2 wire of keepout_probe added inside the square"
}

proc overlaps {box} {
  global x0 x1 y0 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set cells {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox]]} {
    lappend cells [$inst getName]
  }
}

set nets {}
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr checked
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set inside 0
  while {!$inside && [$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [lsearch $keepout_layers [$layer getName]] < 0} continue
      if {[overlaps $shape]} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    lappend nets [$net getName]
  }
}

if {$checked == 0} {
  puts "KEEPOUT FAIL no routed signal net in the database"
} elseif {[llength $cells] > 0 || [llength $nets] > 0} {
  puts "KEEPOUT FAIL [llength $cells] cells and [llength $nets] nets inside: [lrange [concat $cells $nets] 0 9]"
} else {
  puts "KEEPOUT PASS no cell and no wire on $keepout_layers inside, $checked routed nets read"
}
