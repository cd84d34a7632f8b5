read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# SIGNAL PINS
# Each on exactly one edge of the outline. The supply pins are the TopMetal1 straps, which
# touch no edge, so they are left to the abstract.
set rows {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend problems "$name has [llength $pins] pins, not one pin of one shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[llength $edges] != 1} {
    lappend problems "$name touches [llength $edges] edges of the outline"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $name $direction [lindex $edges 0] $x $y [[$box getTechLayer] getName]]
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "pin_list: $problem"
  }
  error "pin_list: [llength $problems] pins could not be listed"
}

# ORDER ALONG EACH EDGE
# West to east on the north and south edges, south to north on the east and west edges.
set out [open $::env(PIN_LIST) w]
puts $out "# [$block getName] signal pins from [file normalize $::env(PIN_DB)] by scripts/pin_list.tcl. Order counts\
  from the west end of the north and south edges and from the south end of the east and west edges."
puts $out "port,direction,edge,order,x_um,y_um,layer"
foreach edge {north east south west} {
  set along [expr {$edge in {north south} ? 3 : 4}]
  set order 0
  foreach row [lsort -real -index $along [lsort -index 0 [lsearch -all -inline -index 2 $rows $edge]]] {
    lassign $row name direction - x y layer
    puts $out [format "%s,%s,%s,%d,%.3f,%.3f,%s" $name $direction $edge [incr order] $x $y $layer]
  }
  puts "pin_list: $edge $order pins"
}
close $out
puts "pin_list: wrote [llength $rows] pins to $::env(PIN_LIST)"
