read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box {kind rect {name ""}} {
  puts $::out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name"
}

# Optional records for the signed-off picture: clock tree cells (IMAGE_CLOCK=1), power straps on the
# named layers (IMAGE_STRAPS) and port names on the pin records (IMAGE_PIN_NAMES=1).
set clock_cells [expr {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)}]
set strap_layers [expr {[info exists ::env(IMAGE_STRAPS)] ? $::env(IMAGE_STRAPS) : {}}]
set pin_names [expr {[info exists ::env(IMAGE_PIN_NAMES)] && $::env(IMAGE_PIN_NAMES)}]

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

# POWER STRAPS
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE" && [[$wire getTechLayer] getName] in $strap_layers} {
        box strap $wire [[$wire getTechLayer] getName]
      }
    }
  }
}

# INSTANCES
# Fillers are left out, so a filled database draws as a placed one.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    box macro [$inst getBBox] [lindex [split [$inst getName] .] end-1]
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    box flop [$inst getBBox]
  } elseif {$clock_cells && [drives_clock $inst]} {
    box clock [$inst getBBox]
  } else {
    box cell [$inst getBBox]
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [expr {$pin_names ? [$bterm getName] : ""}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box pin $shape $name
    }
  }
}
close $out
