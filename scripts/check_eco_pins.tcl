read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow pin_order.tcl]
set problems {}

# SOUTH STRETCH
# Between the keep-out and the halo west of J_even, from the floorplan's keep-out property and the
# macro itself.
set keepout_property [odb::dbStringProperty_find $block keepout]
if {$keepout_property eq "NULL"} {
  puts "check_eco_pins: FAIL the database carries no keep-out"
  exit 1
}
lassign [$keepout_property getValue] - - keepout_x1
set j_even ""
foreach inst [$block getInsts] {
  if {[string match *u_j_even* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set j_even $inst
  }
}
if {$j_even eq ""} {
  puts "check_eco_pins: FAIL no J_even macro"
  exit 1
}
set stretch_x1 [expr {[[$j_even getBBox] xMin] / double($dbu) - 20.0}]

# LOAD PINS
# Each on the south edge inside the stretch, on Metal2 or Metal4, in the written order west to east.
set placed {}
foreach name $pin_order(load) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    lappend problems "$name has no single pin"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$y0 > 0.01} {
    lappend problems [format "%s is not on the south edge (lower edge at %.2f um)" $name $y0]
  } elseif {$x <= $keepout_x1 || $x >= $stretch_x1} {
    lappend problems [format "%s at x %.2f um is outside the stretch from %.2f to %.2f um" $name $x $keepout_x1 $stretch_x1]
  }
  if {[$layer getName] ni {Metal2 Metal4}} {
    lappend problems "$name is on [$layer getName]"
  }
  lappend placed [list $name $x]
}
set order [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
if {$order ne $pin_order(load)} {
  lappend problems "the load pins are not in the written order west to east"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "check_eco_pins: $problem"
  }
  puts "check_eco_pins: FAIL [llength $problems] problems"
  exit 1
}
puts [format "check_eco_pins: PASS %d load pins on the south edge from %.2f to %.2f um, in the written order" \
  [llength $placed] [lindex $placed 0 1] [lindex $placed end 1]]
