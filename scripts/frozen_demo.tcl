read_db $::env(DEMO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO
# Moved east by the whole number of sites nearest 10 um, so it stays on the placement grid. A FIRM
# instance refuses a new origin, so it is released for the move and fixed again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {round(10.0 * $dbu / $site_width) * $site_width}]
set macro [$block findInst u_core.u_v.u_macro]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
$macro setPlacementStatus $status
puts [format "frozen_demo: %s moved %.2f um east" [$macro getName] [expr {$step / double($dbu)}]]

# STRAPS
# A box cannot be moved in place, so the demo writes a shifted copy and removes the original.
proc shift_strap {net_name layer_name dx dy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x_shift [expr {round($dx * $dbu)}]
      set y_shift [expr {round($dy * $dbu)}]
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $x_shift}] [expr {[$box yMin] + $y_shift}] \
        [expr {[$box xMax] + $x_shift}] [expr {[$box yMax] + $y_shift}] STRIPE [$box getDirection]
      puts [format "frozen_demo: %s strap on %s at (%.3f %.3f) (%.3f %.3f) moved by (%.2f %.2f) um" $net_name $layer_name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $dx $dy]
      odb::dbSBox_destroy $box
      return
    }
  }
  error "frozen_demo: no $layer_name strap on $net_name"
}

# Two TopMetal1 tracks east, and six Metal5 tracks north.
shift_strap VDD TopMetal1 4.56 0.0
shift_strap VDD Metal5 0.0 2.52

write_db $::env(DEMO_OUTPUT)
puts "frozen_demo: wrote $::env(DEMO_OUTPUT)"
