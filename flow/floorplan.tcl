set input_netlist $::env(SYNTH_NETLIST)
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc cell_area {} {
  set cells 0
  set area 0.0
  set buffers 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [list $cells $buffers $area]
}

# SYNTHESIZED AREA
# ABC's buffers are stripped before anything else; the utilization counts the cells without them and
# repair inserts what the placed wires need.
lassign [cell_area] synth_cells synth_buffers synth_area
remove_buffers
lassign [cell_area] cells buffers cell_area
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $macros] != 9} {
  error "expected nine SRAM macros, found [llength $macros]"
}

# OUTLINE
source $::env(FLOW_DIR)/outline.tcl
set site_width 0.48
set row_height 3.78
set keepout {0.0 0.0 790.0 520.0}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_core [expr {($keepout_x1 - $inset_x) * ($keepout_y1 - $inset_y)}]
set core_x0 $inset_x
set core_y0 $inset_y
set core_x1 [expr {$die_width - $inset_x}]
set core_y1 [expr {$die_height - $inset_y}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach {name length pitch} [list "core width" $core_width $site_width "core height" $core_height $row_height] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error "$name [format %.2f $length] um is not a whole number of [format %.2f $pitch] um steps"
  }
}

# The C row and the narrowest AXI channel that still takes the north pins must fit the width.
set row_gap 20.0
set min_axi_channel 60.0
set c_row 0.0
foreach inst $macros {
  if {[regexp {u_c[0-9]\.} [$inst getName]]} {
    set c_row [expr {$c_row + [um [[$inst getMaster] getWidth]] + $row_gap}]
  }
}
if {$core_width < $c_row + $min_axi_channel} {
  error "core width [format %.1f $core_width] um is below [format %.1f [expr {$c_row + $min_axi_channel}]] um for the C row and the AXI channel"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
proc find_macro {role} {
  foreach inst $::macros {
    if {[string match "*u_${role}.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro for $role"
}

proc snap {value pitch direction} {
  if {$direction eq "up"} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
  }
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc width_of {role} {
  return [um [[[find_macro $role] getMaster] getWidth]]
}

proc height_of {role} {
  return [um [[[find_macro $role] getMaster] getHeight]]
}

proc put_macro {role x y orient} {
  set inst [find_macro $role]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  set ::macro_box($role) [list $x $y [expr {$x + [width_of $role]}] [expr {$y + [height_of $role]}]]
}

set channel 100.0
set west_opening 250.0

# C row across the north, pins facing south
set c_y [snap [expr {$core_y1 - [height_of c0]}] 0.42 down]
set x $core_x0
foreach role {c0 c1 c2} {
  put_macro $role $x $c_y R0
  set x [snap [expr {$x + [width_of $role] + $row_gap}] 0.48 up]
}
set axi_channel_x0 [expr {[lindex $macro_box(c2) 2] + $row_gap}]

# V, R_even and R_odd below the channel, tops aligned, pins facing south
set r_top [expr {$c_y - $channel}]
set x [snap [expr {$core_x0 + $west_opening}] 0.48 up]
foreach role {v r_even r_odd} {
  put_macro $role $x [snap [expr {$r_top - [height_of $role]}] 0.42 down] R0
  set x [snap [expr {$x + [width_of $role] + $row_gap}] 0.48 up]
}

# J_even and J_odd along the south edge at the east end, mirrored so the pins face north
set x [snap [expr {$core_x1 - [width_of j_odd]}] 0.48 down]
put_macro j_odd $x $core_y0 MX
set x [snap [expr {$x - $row_gap - [width_of j_even]}] 0.48 down]
put_macro j_even $x $core_y0 MX

# H on top of the keep-out, mirrored so the pins face north
put_macro h $core_x0 [snap $keepout_y1 0.42 up] MX

# FIT
set eco_stretch [expr {[lindex $macro_box(j_even) 0] - $keepout_x1}]
set axi_channel [expr {$core_x1 - $axi_channel_x0}]
set east_opening [expr {$core_x1 - [lindex $macro_box(r_odd) 2]}]
set band_height [expr {[lindex $macro_box(r_even) 1] - 40.0 - ([lindex $macro_box(j_even) 3] + 40.0)}]
foreach {name value minimum} [list "AXI channel" $axi_channel 60.0 "south ECO stretch" $eco_stretch 200.0 \
    "east opening" $east_opening 100.0 "logic band" $band_height 300.0] {
  if {$value < $minimum} {
    error "$name is [format %.1f $value] um, below $minimum um"
  }
}
foreach role [array names macro_box] {
  lassign $macro_box($role) x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    error "macro $role lies outside the core"
  }
}

# HALOS
# Pin edges get 40 um, neighbours in a row 20 um, and the R row's pinless north edge 10 um,
# which leaves 50 um of rows in the C channel.
proc halo {role left bottom right top} {
  lassign $::macro_box($role) x0 y0 x1 y1
  set ::halo_box($role) [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}
foreach role {c0 c1 c2} {
  halo $role $row_gap 40 $row_gap 0
}
foreach role {v r_even r_odd} {
  halo $role $row_gap 40 $row_gap 10
}
foreach role {j_even j_odd} {
  halo $role $row_gap 0 $row_gap 40
}
halo h 0 0 $row_gap 40

# ROWS
# Rows are cut under every halo and over the keep-out.
proc cut_rows_in {x0 y0 x1 y1} {
  set box_x0 [expr {round($x0 * $::dbu)}]
  set box_y0 [expr {round($y0 * $::dbu)}]
  set box_x1 [expr {round($x1 * $::dbu)}]
  set box_y1 [expr {round($y1 * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $box_y0 || [$box yMin] >= $box_y1 || [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_x0 - $row_x0) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$row_x0 + int(ceil(double($box_x1 - $row_x0) / $step)) * $step}]
    set right_sites [expr {($row_x1 - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $step
    }
  }
}
foreach role [array names halo_box] {
  cut_rows_in {*}$halo_box($role)
}
cut_rows_in {*}$keepout

# KEEP-OUT
# No rows and no wiring below Metal5 over the sensor area.

foreach layer {Metal1 Metal2 Metal3 Metal4} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# CHANNEL MOUTHS
# C's nets leave the channel west of V and east of R_odd, so the placer keeps other logic out of
# the passages beside the R row.
lassign $macro_box(v) v_x0 v_y0
lassign $macro_box(r_odd) - r_y0 r_x1 r_y1
set r_bottom [lindex $macro_box(r_even) 1]
create_blockage -soft -region [list $core_x0 $r_bottom [expr {$v_x0 - $row_gap}] $r_top]
create_blockage -soft -region [list [expr {$r_x1 + $row_gap}] $r_bottom [expr {min($r_x1 + $row_gap + 150.0, $core_x1)}] $r_top]

# TAPS
# The kit needs no tap cells; the platform's script only trims short rows.
source $platform/tapcell.tcl

# PINS
source $::env(FLOW_DIR)/pin_order.tcl

proc place_pin_group {pins edge from to layers} {
  set count [llength $pins]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list [snap $along 0.48 down] [expr {$::die_height - 0.5}]]}
      south {set location [list [snap $along 0.48 down] 0.5]}
      east {set location [list [expr {$::die_width - 0.5}] [snap $along 0.42 down]]}
      west {set location [list 0.5 [snap $along 0.42 down]]}
    }
    if {$edge in {north south}} {
      set size {0.3 1.0}
    } else {
      set size {1.0 0.3}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# AXI, interrupt, clocks and resets in the channel east of C2
place_pin_group $pin_order(axi) north [expr {$axi_channel_x0 + 5.0}] [expr {$die_width - 5.0}] {Metal2 Metal4}

# Load stream on the west edge between H's pin halo and the R row
set load_y0 [expr {[lindex $halo_box(h) 3] + 10.0}]
set load_y1 [lindex $halo_box(v) 1]
place_pin_group $pin_order(load) west $load_y0 $load_y1 {Metal3}

# Result stream in the middle of the east edge, test pins south of it
set east_y0 [expr {[lindex $halo_box(j_odd) 3] + 10.0}]
set east_y1 [lindex $halo_box(r_odd) 1]
set split [expr {$east_y0 + 0.3 * ($east_y1 - $east_y0)}]
place_pin_group $pin_order(test) east $east_y0 [expr {$split - 20.0}] {Metal3}
place_pin_group $pin_order(result) east $split $east_y1 {Metal3}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place in the pin order"
  }
}

# LOAD STREAM REGISTERS
# The load registers are placed beside the keep-out's north-east corner, within reach of the west
# pins of this revision and of the south pins that the moved load bus will use.
proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc flops_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set load_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ld_* $name] && [$bterm getIoType] eq "INPUT"} {
    lappend load_registers {*}[flops_after [$bterm getNet] 2]
  }
}
foreach iterm [[[$block findBTerm ld_ready] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
    lappend load_registers [$iterm getInst]
  }
}
# Sorted by name: the order of object handles changes from run to run, and so would the placement.
set load_registers [lmap name [lsort -unique [lmap inst $load_registers {$inst getName}]] {$block findInst $name}]

# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so flops are swapped here.
scan_replace

# They are set down in rows east of H's halo, four to a row, and held fixed through global
# placement so that the rest of the load path is drawn towards them.
set per_row 4
set row_y [snap [expr {$keepout_y1 - 8 * $row_height - $core_y0}] $row_height down]
set row_y [expr {$row_y + $core_y0}]
set index 0
foreach inst $load_registers {
  set column [expr {$index % $per_row}]
  if {$column == 0} {
    set x [expr {[lindex $halo_box(h) 2] + 2.0 * $site_width}]
    set row_y [expr {$index == 0 ? $row_y : $row_y + $row_height}]
  }
  set site_x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width up]}]
  set row_index [expr {round(($row_y - $core_y0) / $row_height)}]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$site_x + [um [[$inst getMaster] getWidth]] + 2.0 * $site_width}]
  incr index
}

# C WRITE REGISTERS
# The registers that drive the pins of C0 to C2 are set down in the channel rows under their macro
# and held through global placement like the load registers. Left to the placer, the write banks
# sat south of the R row, and their nets crossed R, which has no vertical tracks for them (2,897
# overflow at global route).
proc flops_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[flops_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set write_registers 0
foreach role {c0 c1 c2} {
  set pin_x [dict create]
  foreach iterm [[find_macro $role] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set x [lindex [$iterm getAvgXY] 1]
      foreach inst [flops_before $net 1] {
        if {![dict exists $pin_x [$inst getName]]} {
          dict set pin_x [$inst getName] $x
        }
      }
    }
  }

  # West to east in the order of the pins they drive, so that each wire runs straight up
  set flops {}
  foreach item [lsort -integer -index 1 [lsort -index 0 [lmap {name x} $pin_x {list $name $x}]]] {
    lappend flops [$block findInst [lindex $item 0]]
  }
  lassign $macro_box($role) x0 y0 x1 y1
  set row_y [expr {$core_y0 + [snap [expr {$y0 - 40.0 - $row_height - $core_y0}] $row_height down]}]
  set x $x0
  foreach inst $flops {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set width [um [[$inst getMaster] getWidth]]
    if {$x + $width > $x1} {
      set x $x0
      set row_y [expr {$row_y - $row_height}]
    }
    set site_x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width up]}]
    set row_index [expr {round(($row_y - $core_y0) / $row_height)}]
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$site_x + $width + 4.0 * $site_width}]
    incr write_registers
  }
}

# REPORT
set core_area [expr {$core_width * $core_height}]
set cut_core [expr {$core_area - $keepout_core}]
set plan_utilization [expr {100.0 * ($cell_area + $macro_area) / $cut_core}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $report_dir/2_floorplan.txt w]
foreach {label value} [list \
    "synthesized cells" $synth_cells \
    "synthesized buffers" $synth_buffers \
    "synthesized cell area um2" [format %.0f $synth_area] \
    "cells without ABC buffers" $cells \
    "cell area without ABC buffers um2" [format %.0f $cell_area] \
    "macro area um2" [format %.0f $macro_area] \
    "die um" [format "%.2f x %.2f" $die_width $die_height] \
    "core um" [format "%.2f x %.2f" $core_width $core_height] \
    "aspect" [format %.3f [expr {$die_width / $die_height}]] \
    "keep-out um" [format "%.0f x %.0f" $keepout_x1 $keepout_y1] \
    "start utilization, core less keep-out %" [format %.2f $plan_utilization] \
    "utilization over the whole core %" [format %.2f $core_utilization] \
    "AXI channel um" [format %.1f $axi_channel] \
    "south ECO stretch um" [format %.1f $eco_stretch] \
    "east opening um" [format %.1f $east_opening] \
    "logic band height um" [format %.1f $band_height] \
    "load registers placed" [llength $load_registers] \
    "C write registers placed" $write_registers] {
  puts $report [format "%-42s %s" $label $value]
  puts [format "floorplan: %-42s %s" $label $value]
}
foreach role {c0 c1 c2 v r_even r_odd h j_even j_odd} {
  set inst [find_macro $role]
  puts $report [format "%-8s %-40s %-3s %8.2f %8.2f %8.2f %8.2f" $role [$inst getName] [$inst getOrient] \
    {*}$macro_box($role)]
}
close $report

# The floorplan check reads the synthesized area and the keep-out back from the database.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbStringProperty_create $block keepout $keepout

write_db $out_dir/2_floorplan.odb
