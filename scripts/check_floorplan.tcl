read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {ok label detail} {
  if {$ok} {
    puts "check_floorplan: pass  $label: $detail"
  } else {
    puts "check_floorplan: FAIL  $label: $detail"
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Layer and point of every vertex of a routed wire
proc wire_points {wire} {
  set points {}
  set layer ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set token [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$token in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE \
        $::odb::dbWireDecoder_JUNCTION]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$token in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      lappend points [list $layer [um $x] [um $y]]
    } elseif {$token in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $points
}

proc rect_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# OUTLINE
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
set outline_file [file join [file dirname [info script]] .. flow outline.tcl]
set reader [interp create]
$reader eval [list source $outline_file]
namespace eval frozen {}
foreach name {die_width die_height inset_x inset_y} {
  set frozen::$name [$reader eval [list set $name]]
}
interp delete $reader
set frozen_core [list $frozen::inset_x $frozen::inset_y [expr {$frozen::die_width - $frozen::inset_x}] \
  [expr {$frozen::die_height - $frozen::inset_y}]]
set same_core 1
foreach have $core want $frozen_core {
  if {abs($have - $want) > 0.001} {
    set same_core 0
  }
}
verdict [expr {$die_x0 == 0 && $die_y0 == 0 && abs($die_width - $frozen::die_width) <= 0.001 && \
    abs($die_height - $frozen::die_height) <= 0.001 && $same_core}] "frozen outline" \
  [format "die %.2f x %.2f um, core %s um (frozen: %.2f x %.2f um, core %s um)" $die_width $die_height \
    [lmap value $core {format %.2f $value}] $frozen::die_width $frozen::die_height \
    [lmap value $frozen_core {format %.2f $value}]]
verdict [expr {abs($aspect - 1.6) <= 0.03}] "outline" \
  [format "%.2f x %.2f um, %.3f:1, long side east-west" $die_width $die_height $aspect]

# START UTILIZATION
set keepout_property [odb::dbStringProperty_find $block keepout]
set area_property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$keepout_property eq "NULL" || $area_property eq "NULL"} {
  verdict 0 "floorplan record" "the database carries no synthesized area or keep-out from the floorplan stage"
  exit 1
}
set keepout [$keepout_property getValue]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set cell_area [$area_property getValue]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_in_core [expr {(min($keepout_x1, $core_x1) - max($keepout_x0, $core_x0)) * \
  (min($keepout_y1, $core_y1) - max($keepout_y0, $core_y0))}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
set whole_core [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($start_utilization - 52.0) <= 0.5}] "start utilization" \
  [format "%.2f%% of the core less the keep-out (52%% wanted), %.2f%% of the whole core" \
    $start_utilization $whole_core]

# KEEP-OUT
set keepout_share [expr {100.0 * ($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) / ($die_width * $die_height)}]
verdict [expr {$keepout_x0 == $die_x0 && $keepout_y0 == $die_y0 && $keepout_share >= 8.0 && $keepout_share <= 12.0}] \
  "keep-out outline" [format "%s um at the south-west corner, %.1f%% of the die" $keepout $keepout_share]

set intruders {}
foreach row [$block getRows] {
  if {[overlaps [rect_of [$row getBBox]] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [rect_of [$inst getBBox]] $keepout]} {
    lappend intruders "instance [$inst getName]"
  }
}
set low_layers {Metal1 Metal2 Metal3 Metal4}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lindex $layers 0] in $low_layers && [overlaps [rect_of $box] $keepout]} {
        lappend intruders "[$net getName] shape on [lindex $layers 0]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach point [wire_points $wire] {
      lassign $point layer x y
      if {$layer in $low_layers && $x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y < $keepout_y1} {
        lappend intruders "wire of [$net getName] on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps [rect_of $box] $keepout]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlaps [rect_of $box] $keepout]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out empty" \
  [expr {[llength $intruders] ? "[llength $intruders] objects, first [lindex $intruders 0]" : "no rows, cells, pins or Metal1-Metal4 shapes"}]
verdict [expr {[llength [lsort -unique $blocked]] == 4 && [lsort -unique $blocked] eq $low_layers}] \
  "keep-out routing blockage" "on [lsort -unique $blocked]"

# MACROS
# Every macro has its signal pins on one edge, which must face the logic between the rows.
set roles {c0 R0 c1 R0 c2 R0 v R0 r_even R0 r_odd R0 h MX j_even MX j_odd MX}
verdict [expr {[llength $macros] == 9}] "macros" "[llength $macros] SRAM macros"
set middle [expr {($core_y0 + $core_y1) / 2.0}]
foreach {role orient} $roles {
  set found ""
  foreach inst $macros {
    if {[string match "*u_${role}.*" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    verdict 0 "macro $role" "not found"
    continue
  }
  set box [rect_of [$found getBBox]]
  lassign $box x0 y0 x1 y1
  set transform [odb::dbTransform]
  $transform setOrient [$found getOrient]
  set total 0.0
  set count 0
  foreach mterm [[$found getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set total [expr {$total + ([$geometry yMin] + [$geometry yMax]) / 2.0}]
        incr count
      }
    }
  }
  set pin_y [expr {$total / $count / $dbu}]
  set height [um [[$found getMaster] getHeight]]
  if {[string match MX* [$found getOrient]] || [string match R180 [$found getOrient]]} {
    set pin_y [expr {$height - $pin_y}]
  }
  set pin_edge [expr {$pin_y < $height / 2.0 ? "south" : "north"}]
  set wanted [expr {($y0 + $y1) / 2.0 > $middle ? "south" : "north"}]
  verdict [expr {[$found getOrient] eq $orient && $pin_edge eq $wanted && [$found getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "macro $role" "[$found getOrient], pins facing $pin_edge, [$found getPlacementStatus] at [format {%.1f %.1f} $x0 $y0]"
  set macro_box($role) $box
}

# PINS
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [rect_of $box] x0 y0 x1 y1
  if {$y1 >= $::die_y1 - 0.01} { return [list north [expr {($x0 + $x1) / 2.0}]] }
  if {$y0 <= $::die_y0 + 0.01} { return [list south [expr {($x0 + $x1) / 2.0}]] }
  if {$x1 >= $::die_x1 - 0.01} { return [list east [expr {($y0 + $y1) / 2.0}]] }
  if {$x0 <= $::die_x0 + 0.01} { return [list west [expr {($y0 + $y1) / 2.0}]] }
  return [list inside 0]
}

set c_row_east [expr {max([lindex $macro_box(c0) 2], [lindex $macro_box(c1) 2], [lindex $macro_box(c2) 2])}]
set lowest_result 1e9
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    lassign [pin_side $bterm] side along
    set lowest_result [expr {min($lowest_result, $along)}]
  }
}
set misplaced {}
set south_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_side $bterm] side along
  if {[regexp {^(s_axi_|irq$|clk$|rst_n$)} $name]} {
    set ok [expr {$side eq "north" && $along > $c_row_east}]
  } elseif {[string match ld_* $name]} {
    set ok [expr {$side eq "west" && $along > $keepout_y1}]
  } elseif {[string match res_* $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set ok [expr {$side eq "east" && $along < $lowest_result}]
  } else {
    set ok 0
  }
  if {$side eq "south"} {
    incr south_pins
  }
  if {!$ok} {
    lappend misplaced "$name on the $side edge at [format %.1f $along]"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "AXI, irq, clk and rst_n north in the AXI channel, load west above the keep-out, result east, test east below the result"}]

# ECO STRETCH
set stretch_end [lindex $macro_box(j_even) 0]
set crowding {}
foreach inst $macros {
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $core_y0 + 1.0 && $x1 > $keepout_x1 && $x0 < $stretch_end} {
    lappend crowding [$inst getName]
  }
}
verdict [expr {$south_pins == 0 && [llength $crowding] == 0 && $stretch_end - $keepout_x1 >= 200.0}] "south ECO stretch" \
  [format "%.1f um between the keep-out and J_even, %d pins and %d macros on it" [expr {$stretch_end - $keepout_x1}] \
    $south_pins [llength $crowding]]

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5 in the flow's settings and in the database; TopMetal2 carries nothing.
set settings {}
foreach file [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> bottom top]} {
      lappend settings "[file tail $file]: $bottom-$top"
      if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        lappend high "[file tail $file] routes signals up to $top"
      }
    }
  }
  close $handle
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend high "[$net getName] on TopMetal2"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach point [wire_points $wire] {
      set layer [lindex $point 0]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend high "[$net getName] on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {([$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > 5) || $layer eq "TopMetal2"} {
        lappend high "pin [$bterm getName] on $layer"
      }
    }
  }
}
if {![info exists high]} {
  set high {}
}
verdict [expr {[llength $settings] > 0 && [llength $high] == 0}] "routing layers" \
  [expr {[llength $high] ? "[lindex $high 0]" : "flow signal layers [lsort -unique [lmap s $settings {lindex $s end}]], nothing above Metal5 but supply straps, nothing on TopMetal2"}]

# SCAN CHAINS
proc sink_of {net mterm_name} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $mterm_name} {
      return $iterm
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [sink_of [$output getNet] $mterm_name]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      return [clock_port [[$inst findITerm $input] getNet]]
    }
  }
  return none
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set stitched [expr {[[$block findBTerm "scan_in\[0\]"] getNet] ne "NULL" && \
  [sink_of [[$block findBTerm "scan_in\[0\]"] getNet] SCD] ne ""}]
if {!$stitched} {
  verdict 0 "scan chains" "not stitched in this database"
} else {
  set problems {}
  set in_chains 0
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {[set iterm [sink_of $net SCD]] ne ""} {
      set inst [$iterm getInst]
      lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
      set last $inst
      set net [[$inst findITerm Q] getNet]
      incr length
      if {$length > $scan_flops} {
        lappend problems "chain $chain loops"
        break
      }
    }
    incr in_chains $length
    lappend lengths $length
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      lappend problems "chain $chain does not end on scan_out\[$chain\]"
    }
    set wanted [expr {$chain < 7 ? "clk" : "s_axi_aclk"}]
    if {[lsort -unique $clocks] ne $wanted} {
      lappend problems "chain $chain has clocks [lsort -unique $clocks]"
    }
    if {$last ne ""} {
      foreach bterm [[[$last findITerm D] getNet] getBTerms] {
        if {[$bterm getName] in {rst_n s_axi_aresetn}} {
          lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
        }
      }
    }
  }
  set core_lengths [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    lappend problems "chains 0 to 6 differ by $spread flops"
  }
  if {$in_chains != $scan_flops} {
    lappend problems "$in_chains of $scan_flops scan flops are on the chains"
  }
  verdict [expr {[llength $problems] == 0}] "scan chains" \
    [expr {[llength $problems] ? [lindex $problems 0] : "8 chains, lengths $lengths, chain 7 on s_axi_aclk alone"}]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
