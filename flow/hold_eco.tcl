# HOLD ECO
# Electrical and hold repair after the clock ECO, the last repair on the routed database.
# The clock ECO moves clock arrivals, and on run r9-2 it left hold at -0.053 ns at fast after its
# route (runs/r9_route.rst). Hold is repaired here on the clock ECO's own extraction of its
# database, which stands for every net the repair does not change; the nets it changes are
# estimated from placement, as in the ECO stage. Only those nets are routed again, around the
# other wires. The extraction is read, not redone, since extraction in the session rewrites the
# router's wires and the detailed router then stops on them (DRT-1010).
set input_db 5_4_clock.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
set summary [open $report_dir/5_5_hold.txt w]

source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_4_clock_$corner.spef
}
report_slack "routed, extracted"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
}

# REPAIR
# Only the cells that the repairs add or resize are legalized.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
incremental_route_settings
global_route -start_incremental
# Slew and capacitance first. The ECO's second round repairs them on placement estimates for the
# nets it changes, and on run r11-3's database one such net, an o21ai_1 60 um from SRAM V's
# A_DIN[23] pin, extracted at 0.711 ns against the pin's 0.595 ns after the clock and hold ECOs;
# sign-off failed it in both modes (trial C, runs/r11_route.rst). repair_design on the extracted
# database mended it, but also split three nets whose diodes it counts as fanout (sign-off does
# not) and left the incremental global route congested (trial E). So here each net with a pin
# over its slew or capacitance limit gets one buffer beside its driver, which drives every load.
proc limit_violators {} {
  set pins [dict create]
  foreach check {-max_slew -max_capacitance} {
    # The body is substituted here: with_output_to_variable does not see this procedure's variables.
    with_output_to_variable text "report_check_types $check -violators -corner slow"
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        dict set pins $pin 1
      }
    }
  }
  return [dict keys $pins]
}
# SRAM data pins are buffered from 85% of the table edge up, which leaves 5% for the new route.
# On run r11-6 the first ECO round routed C1's A_ADDR[0] again from its o21ai_1 and the pin read
# 0.590 ns at sign-off, 5 ps inside the table.
set macro_pins {}
foreach item [macro_input_slews] {
  lassign $item pin_name slew
  if {$slew > 0.85 * $macro_slew_edge} {
    lappend macro_pins $pin_name
  }
}
set electrical_master [[ord::get_db] findMaster sg13g2_buf_4]
set electrical 0
set buffered_nets [dict create]
foreach pin_name [concat [limit_violators] $macro_pins] {
  # The database escapes the brackets in instance names; timing names do not.
  set split [string last / $pin_name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $buffered_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set buffer [odb::dbInst_create $block $electrical_master "holdeco_elec_buf_$electrical"]
  set load_net [odb::dbNet_create $block "holdeco_elec_net_$electrical"]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  set location [[$driver getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  dict set buffered_nets [$net getName] 1
  set line "electrical: buffer holdeco_elec_buf_$electrical beside [[$driver getInst] getName] for $pin_name (net [$net getName])"
  puts "hold_eco: $line"
  puts $summary $line
  incr electrical
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_4_clock_$corner.spef
}
report_slack "electrical repair"
# Hold with scan_en free, so that the shift paths count, and 50 ps to spare.
repair_timing -hold -hold_margin 0.05 -max_utilization 75
report_slack "hold repair"
legalize_new_cells $masters_before
check_placement
global_connect

# Nets whose pins changed, and the nets of every cell that the repair or the legalizer moved, are
# routed again.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && $place_before($name) ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "hold_eco: nets routed again [dict size $changed_nets]"
puts $summary "nets routed again [dict size $changed_nets]"

# ROUTE
# Diodes and a further route where a rerouted net breaks the antenna rule, at most four rounds.
source $::env(FLOW_DIR)/eco_antenna.tcl
set left [route_changed_nets hold_eco $report_dir/5_5_hold_drc.rpt $report_dir/5_5_hold_antenna.log]
global_connect
set markers 0
if {[file exists $report_dir/5_5_hold_drc.rpt]} {
  set in [open $report_dir/5_5_hold_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts $summary "detailed route violations $markers"
puts $summary "antenna violations $left"
puts "hold_eco: $markers route violations, $left antenna nets"

# Written before extraction, which drops the router's patches.
write_db $out_dir/5_5_hold.odb
extract $report_dir/5_5_hold.spef
report_slack "hold eco, extracted"

# The five SRAM input pins closest to the table edge
foreach item [lrange [macro_input_slews] 0 4] {
  lassign $item pin_name slew
  set line [format "SRAM pin %-40s slew %.3f ns, %.1f%% below %.4f ns" $pin_name $slew \
    [expr {100.0 * (1.0 - $slew / $macro_slew_edge)}] $macro_slew_edge]
  puts "hold_eco: $line"
  puts $summary $line
}
close $summary
