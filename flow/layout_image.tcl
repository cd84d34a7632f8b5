read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box {kind rect {name ""}} {
  puts $::out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name"
}

box die [$block getDieArea]
box core [$block getCoreArea]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal1"} {
    box keepout [$obstruction getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box macro [$inst getBBox] [lindex [split [$inst getName] .] end-1]
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    box flop [$inst getBBox]
  } else {
    box cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box pin $shape
    }
  }
}
close $out
