# Which layers the block takes over the keep-out, (0, 0) to (790, 520) um of the outline (the
# rectangle of flow/floorplan.tcl), in the final database and in the abstract.
#
#   KEEPOUT_DB=build/oolong_qp/final.odb KEEPOUT_LEF=build/views/oolong_qp.lef \
#     openroad -no_init -exit scripts/keepout_layers.tcl
#
# Either variable may be left out to read only the other. KEEPOUT_UM="x0 y0 x1 y1" counts over
# another rectangle instead, in um (the lines still say "over keep-out"). A shape counts when its
# box and the rectangle share some area; a box that only touches the rectangle's edge does not.
# In the database every signal and special wire shape and via of every net, every instance, every
# pin shape and every routing obstruction and placement blockage is visited. A via counts once on
# each layer on which one of its boxes lies over the rectangle. In the abstract every PIN and OBS
# rectangle is read. Any other shape in the abstract (a polygon or a via) stops the script, since
# it is not read.

set keepout_um {0.0 0.0 790.0 520.0}
if {[info exists ::env(KEEPOUT_UM)]} {
  set keepout_um $::env(KEEPOUT_UM)
  if {[llength $keepout_um] != 4 || [lindex $keepout_um 0] >= [lindex $keepout_um 2] ||
      [lindex $keepout_um 1] >= [lindex $keepout_um 3] || [catch {lmap value $keepout_um {expr {double($value)}}}]} {
    error "keepout_layers: KEEPOUT_UM is '$keepout_um', not x0 y0 x1 y1 in um with x0 < x1 and y0 < y1"
  }
}

if {![info exists ::env(KEEPOUT_DB)] && ![info exists ::env(KEEPOUT_LEF)]} {
  error "keepout_layers: set KEEPOUT_DB to a database, KEEPOUT_LEF to an abstract, or both"
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}
}

proc count {key} {
  global counts
  if {[info exists counts($key)]} {
    incr counts($key)
  } else {
    set counts($key) 1
  }
}

# Area of the union of the boxes clipped to the keep-out, over coordinates compressed from the
# boxes' edges.
proc covered {boxes x0 y0 x1 y1} {
  set clipped {}
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    if {![overlaps $box $x0 $y0 $x1 $y1]} {
      continue
    }
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {max($bx0, $x0)}] [expr {max($by0, $y0)}] [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}]]
    lappend clipped $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc report_counts {prefix kinds} {
  global counts
  foreach kind $kinds {
    set keys [lsort -dictionary [array names counts "$kind *"]]
    if {![llength $keys]} {
      puts "$prefix: $kind none"
      continue
    }
    set items {}
    foreach key $keys {
      lappend items "[lindex $key 1] $counts($key)"
    }
    puts "$prefix: $kind [join $items {, }]"
  }
}

# DATABASE
if {[info exists ::env(KEEPOUT_DB)]} {
  if {![file isfile $::env(KEEPOUT_DB)]} {
    error "keepout_layers: $::env(KEEPOUT_DB): missing"
  }
  read_db $::env(KEEPOUT_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $keepout_um {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
  set die [$block getDieArea]
  if {[$die xMin] > $kx0 || [$die yMin] > $ky0 || [$die xMax] < $kx1 || [$die yMax] < $ky1} {
    error "keepout_layers: the keep-out is not inside the outline of [$block getName]"
  }
  array unset counts
  set straps {}
  set signal_shapes 0
  set special_shapes 0

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kx0 $ky0 $kx1 $ky1]} {
      count "obstruction [[$box getTechLayer] getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kx0 $ky0 $kx1 $ky1]} {
      count "blockage placement"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kx0 $ky0 $kx1 $ky1]} {
      count "instance [[$inst getMaster] getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kx0 $ky0 $kx1 $ky1]} {
          count "pin [[$box getTechLayer] getName]"
        }
      }
    }
  }

  # Via boxes are given around the via's origin.
  proc via_layers {via x y x0 y0 x1 y1} {
    set layers {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[overlaps [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
                       [expr {[$box yMax] + $y}]] $x0 $y0 $x1 $y1] && $layer ni $layers} {
        lappend layers $layer
      }
    }
    return $layers
  }

  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        incr special_shapes
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] x y
          foreach layer [via_layers $via $x $y $kx0 $ky0 $kx1 $ky1] {
            count "special_via $layer"
          }
        } else {
          set layer [[$sbox getTechLayer] getName]
          count "special $layer"
          lappend straps [list $layer [$net getName] {*}$box]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        incr signal_shapes
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          lassign [$shape getViaXY] x y
          foreach layer [via_layers $via $x $y $kx0 $ky0 $kx1 $ky1] {
            count "signal_via $layer"
          }
        } else {
          count "signal [[$shape getTechLayer] getName]"
        }
      }
    }
    rename $iterator ""
  }

  puts "keepout_layers: database [file normalize $::env(KEEPOUT_DB)], block [$block getName],\
    keep-out $keepout_um um"
  puts "keepout_layers: visited [llength [$block getNets]] nets ($signal_shapes signal shapes and vias,\
    $special_shapes special), [llength [$block getInsts]] instances, [llength [$block getBTerms]] block terminals,\
    [llength [$block getObstructions]] obstructions, [llength [$block getBlockages]] blockages"
  report_counts "over keep-out" {obstruction blockage instance pin special special_via signal signal_via}

  # The special wires over the keep-out by layer: nets, widths, and the centres across the
  # straps' direction with the distances between neighbours.
  foreach layer [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
    set nets {}
    set widths {}
    set centres {}
    set low {}
    set high {}
    set directions {}
    foreach strap [lsearch -all -inline -index 0 $straps $layer] {
      lassign $strap - net x0 y0 x1 y1
      dict incr nets $net
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend directions east-west
        lappend widths [expr {($y1 - $y0) / double($dbu)}]
        lappend centres [expr {($y0 + $y1) / 2.0 / $dbu}]
        lappend low $y0
        lappend high $y1
      } else {
        lappend directions north-south
        lappend widths [expr {($x1 - $x0) / double($dbu)}]
        lappend centres [expr {($x0 + $x1) / 2.0 / $dbu}]
        lappend low $x0
        lappend high $x1
      }
    }
    set centres [lsort -real $centres]
    set steps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend steps [format %.2f [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
    }
    set axis [expr {[lindex $directions 0] eq "east-west" ? "y" : "x"}]
    puts [format "over keep-out: special %s: %s, %s, width %s um, %s = %.2f to %.2f um (centres %.2f to %.2f,\
      steps %s um)" $layer [join [lmap {net n} $nets {string cat "$net $n"}] {, }] \
      [join [lsort -unique $directions] /] [join [lsort -unique -real $widths] /] $axis \
      [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}] \
      [lindex $centres 0] [lindex $centres end] [join [lsort -unique -real $steps] /]]
  }
}

# ABSTRACT
if {[info exists ::env(KEEPOUT_LEF)]} {
  set lef $::env(KEEPOUT_LEF)
  if {![file isfile $lef]} {
    error "keepout_layers: $lef: missing"
  }
  lassign $keepout_um kx0 ky0 kx1 ky1
  array unset counts
  set macros 0
  set pin ""
  set in_obs 0
  set layer ""
  set rects 0
  set pin_nets {}
  array unset obstructions
  set number {-?[0-9]+(?:\.[0-9]*)?}
  set fp [open $lef]
  set line_number 0
  while {[gets $fp line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} {
      continue
    }
    set where "$lef: line $line_number"
    switch -- [lindex $words 0] {
      MACRO {
        incr macros
      }
      PIN {
        set pin [lindex $words 1]
        set layer ""
      }
      OBS {
        set in_obs 1
        set layer ""
      }
      END {
        if {[llength $words] == 1 && $in_obs} {
          set in_obs 0
        } elseif {[llength $words] == 2 && [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      LAYER {
        if {$pin ne "" || $in_obs} {
          set layer [lindex $words 1]
        }
      }
      RECT {
        if {$pin eq "" && !$in_obs} {
          error "$where: RECT outside a pin and the obstructions"
        }
        if {$layer eq "" || ![regexp "^RECT +(?:MASK +\[0-9\]+ +)?($number) +($number) +($number) +($number) *;\$" \
                                [string trim $line] - x0 y0 x1 y1]} {
          error "$where: RECT not read: [string trim $line]"
        }
        incr rects
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        if {$in_obs} {
          lappend obstructions($layer) $box
          if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
            count "obstruction $layer"
          }
        } elseif {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          count "pin $layer"
          dict incr pin_nets "$layer $pin"
        }
      }
      POLYGON - VIA {
        if {$pin ne "" || $in_obs} {
          error "$where: [lindex $words 0] shapes are not read"
        }
      }
    }
  }
  close $fp
  if {$macros != 1 || $rects == 0} {
    error "keepout_layers: $lef: $macros macros and $rects rectangles, not one macro with shapes"
  }
  puts "keepout_layers: abstract [file normalize $lef], $rects rectangles, keep-out $keepout_um um"
  report_counts "abstract over keep-out" {obstruction pin}
  set area [expr {($kx1 - $kx0) * ($ky1 - $ky0)}]
  foreach layer [lsort -dictionary [array names obstructions]] {
    puts [format "abstract over keep-out: obstruction %s covers %.1f%% of it" $layer \
      [expr {100.0 * [covered $obstructions($layer) $kx0 $ky0 $kx1 $ky1] / $area}]]
  }
  # Pins over the keep-out by layer, named where there are few.
  foreach layer [lsort -unique [lmap key [dict keys $pin_nets] {lindex $key 0}]] {
    set names [dict filter $pin_nets key "$layer *"]
    set shapes [tcl::mathop::+ {*}[dict values $names]]
    set line "abstract over keep-out: pin $layer: $shapes shapes of [dict size $names] pins"
    if {[dict size $names] <= 4} {
      append line ": " [join [lmap {key n} $names {string cat "[lindex $key 1] $n"}] {, }]
    }
    puts $line
  }
}
