set input_db 2_pdn.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# A target density of 0.65 rather than 0.55 keeps the logic out of the channels; the routing
# estimate's overflow fell from 596 to 11. Timing-driven mode is not used: in this OpenROAD build
# it left the placement bit for bit the same.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CONSTRAINT SCAN REGISTERS
# The ratio compare's registers are set down in one block in the logic band east of H and held
# through global placement, like the load registers. Left to the placer, the u and r digits of the
# best entry sat 700 um apart and the compare's sums across 800 um between them, and RTL r12 placed
# at -1.971 ns on that compare (runs/r12.rst). The u and r digits alternate bit by bit in rows from
# y = 640 um up, with the took_copy registers last, and the compare's sum and carry registers go in
# rows from there down, ordered by bit.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

proc scan_registers {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_core.u_scan.${pattern}*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc set_down {names x_start x_end row step} {
  global block dbu site_width row_height core_x0 core_y0
  set x $x_start
  foreach name $names {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $width > $x_end} {
      set x $x_start
      incr row $step
    }
    set site_x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
    set row_y [expr {$core_y0 + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$site_x + $width + 2.0 * $site_width}]
  }
}

set digits {}
foreach u [concat [scan_registers held_u_digits] [scan_registers entry2_u_digits]] \
    r [concat [scan_registers held_r_digits] [scan_registers entry2_r_digits]] {
  foreach name [list $u $r] {
    if {$name ne ""} {
      lappend digits $name
    }
  }
}
lappend digits {*}[scan_registers took_copy]
set first_row [expr {round((640.0 - $core_y0) / $row_height)}]
set_down $digits 1300.0 1440.0 $first_row 1

# entry1 sums are [1:0][50:0] and carries [1:0][45:0], flattened by synthesis
set sums {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_scan\.entry1_(old_sum|new_sum|old_carry|new_carry)\\?\[(\d+)\\?\]} [$inst getName] -> kind index]} {
    set width [expr {[string match *sum $kind] ? 51 : 46}]
    lappend sums [list [expr {$index / $width}] [expr {$index % $width}] $kind [$inst getName]]
  }
}
set_down [lmap item [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 0 $sums]]] {lindex $item 3}] \
  1220.0 1560.0 [expr {$first_row - 1}] -1
puts "scan: [llength $digits] digit and [llength $sums] compare registers held for global placement"

global_placement -skip_io -density 0.65 -pad_left 1 -pad_right 1

# The load registers were held at the floorplan only to anchor this placement.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN FLOPS BY CLOCK
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [clock_source [[$inst findITerm CLK] getNet]]
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      return [clock_source [[$inst findITerm A] getNet]]
    }
    error "clock net [$net getName] is driven by $master"
  }
  error "clock net [$net getName] has no driver"
}

# A reset synchronizer's first stage samples the reset pin directly, and a flop that drives a port
# already has one; no chain may end on either.
proc can_end_chain {inst} {
  foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
    if {[$bterm getName] in {rst_n s_axi_aresetn}} {
      return 0
    }
  }
  set output [[$inst findITerm Q] getNet]
  return [expr {$output eq "NULL" || [llength [$output getBTerms]] == 0}]
}

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch $source {
    clk {lappend core_flops $inst}
    s_axi_aclk {lappend axi_flops $inst}
    default {error "flop [$inst getName] is clocked from $source"}
  }
}

# ORDER BY LOCATION
# Each chain takes a vertical strip and runs through it in a serpentine of 40 um bands.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set band [expr {int($y / 40.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set core_chains 7
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  lappend chains [serpentine $strip]
}
lappend chains [serpentine $axi_flops]

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $report_dir/3_scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  while {![can_end_chain [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # scan_out is tied low in the RTL; the port moves onto the last flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $previous

  set lengths($chain) [llength $flops]
  puts $report [format "chain %d  %5d flops  clock %-10s  first %s  last %s" $chain [llength $flops] \
    [expr {$chain < $core_chains ? "clk" : "s_axi_aclk"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Scan-out ports left the tie nets; any tie cell that now drives nothing goes.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

foreach chain [lsort -integer [array names lengths]] {
  puts "scan: chain $chain $lengths($chain) flops"
}
write_db $out_dir/3_scan.odb
