proc fail {message} {
  puts "check_eco_frozen: FAIL $message"
  exit 1
}

# Each database goes into a database of its own, so both stay open side by side.
proc read_block {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path}] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail "cannot read $path"
  }
  return [[$db getChip] getBlock]
}

proc microns {block args} {
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value $args {format %.3f [expr {$value / double($dbu)}]}]
}

# MACROS
proc macros {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[microns $block {*}[$inst getLocation]] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return [lsort $rows]
}

# SUPPLY WIRING
# Metal5 wires of every shape type, the pads that pdngen leaves under its via stacks included,
# TopMetal1 wires, and the vias from Metal5 up to TopMetal1.
proc supply_shapes {block} {
  set shapes [dict create Metal5 {} TopMetal1 {} TopVia1 {}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [microns $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
            continue
          }
          set layer TopVia1
          set kind [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {Metal5 TopMetal1}} {
            continue
          }
          set kind wire
        }
        dict lappend shapes $layer [list [$net getName] $layer $kind [$box getWireShapeType] {*}$corners]
      }
    }
  }
  return $shapes
}

# Rows of one list and not of the other, each as often as its count differs.
proc differences {label base eco} {
  set count [dict create]
  foreach row $base {
    dict incr count $row 1
  }
  foreach row $eco {
    dict incr count $row -1
  }
  set lines {}
  foreach row [lsort [dict keys $count]] {
    set excess [dict get $count $row]
    if {$excess > 0} {
      lappend lines "$label in the base only ($excess): $row"
    } elseif {$excess < 0} {
      lappend lines "$label in the ECO only ([expr {-$excess}]): $row"
    }
  }
  return $lines
}

foreach name {BASE_DB ECO_DB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set base_block [read_block $::env(BASE_DB)]
set eco_block [read_block $::env(ECO_DB)]

set base_macros [macros $base_block]
if {[llength $base_macros] == 0} {
  fail "no macro in $::env(BASE_DB)"
}
set found(macro) [differences macro $base_macros [macros $eco_block]]

set base_shapes [supply_shapes $base_block]
set eco_shapes [supply_shapes $eco_block]
foreach layer {Metal5 TopMetal1 TopVia1} {
  set rows [lsort [dict get $base_shapes $layer]]
  if {[llength $rows] == 0} {
    fail "no supply shape on $layer in $::env(BASE_DB)"
  }
  set counted($layer) [llength $rows]
  set found($layer) [differences $layer $rows [lsort [dict get $eco_shapes $layer]]]
}

# REPORT
# The first few of each group, so that a moved strap still shows behind many macro lines.
set summary {}
foreach group {macro Metal5 TopMetal1 TopVia1} {
  foreach line [lrange $found($group) 0 3] {
    puts "check_eco_frozen: $line"
  }
  if {[llength $found($group)]} {
    lappend summary "[llength $found($group)] $group"
  }
}
if {[llength $summary]} {
  puts "check_eco_frozen: FAIL differences from the base: [join $summary {, }]"
  exit 1
}
puts [format "check_eco_frozen: PASS %d macros, %d Metal5 supply shapes, %d TopMetal1 shapes, %d TopVia1 vias unchanged" \
  [llength $base_macros] $counted(Metal5) $counted(TopMetal1) $counted(TopVia1)]
