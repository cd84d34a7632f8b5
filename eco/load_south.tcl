# LOAD STREAM ON THE SOUTH EDGE
# The ECO revision moves the four load-stream ports from the west edge to the south edge east of the
# keep-out, and tightens the load inputs to 4.8 ns, ld_ready to 4.3 ns and the result outputs to
# 4.8 ns (eco/func_budgets.sdc). It works on the base's routed database before fill. The clock
# tree, the macros, the grid and every other pin stay as they are: only the ports' own buffers
# move, the repairs add or resize cells, and only nets whose pins or cells changed are routed again.
set input_db 0_base.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(ECO_SDC)
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
set summary [open $report_dir/eco_load_south.txt w]

# The base's extraction stands for every net that the ECO leaves alone; changed nets are estimated
# from placement as in the base's ECO stages.
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_REPORTS)/5_5_hold_$corner.spef
}

proc port_slack {label} {
  foreach {group ports side} {
    "load inputs" {ld_valid ld_data* ld_last} from
    "ld_ready" {ld_ready} to
    "result outputs" {res_valid res_data* res_last} to
  } {
    set path [find_timing_paths -$side [get_ports $ports] -sort_by_slack -group_path_count 1 -corner slow]
    set line [format "%-22s %-15s setup slow %7.3f ns" $label $group [get_property $path slack]]
    puts "eco_load_south: $line"
    puts $::summary $line
  }
  flush $::summary
}
report_slack "base, ECO budgets"
port_slack "base, ECO budgets"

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
set masters_before [dict create]
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

incremental_route_settings
global_route -start_incremental

# PINS
# Same order as on the west edge, west to east, Metal2 and Metal4 in turn as on the north edge,
# from 10 um east of the keep-out at a 3 um pitch.
source $::env(FLOW_DIR)/pin_order.tcl
set keepout_property [odb::dbStringProperty_find $block keepout]
if {$keepout_property eq "NULL"} {
  error "eco_load_south: the database carries no keep-out from the floorplan stage"
}
lassign [$keepout_property getValue] - - keepout_x1
set pitch 3.0
set x [expr {$keepout_x1 + 10.0}]
set index 0
foreach name $pin_order(load) {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
  set along [expr {round(($x + $index * $pitch) / 0.48) * 0.48}]
  place_pin -pin_name $name -layer $layer -location [list $along 0.5] -pin_size {0.3 1.0} -placed_status
  incr index
}
set south_x1 [expr {$x + $index * $pitch}]
puts $summary [format "pins: %d load-stream ports on the south edge from %.2f to %.2f um" $index $x $south_x1]

# PORT BUFFERS
# Each port buffer goes to the end of its wire that has the weak driver: an input's buffer beside
# its pin, where the top's driver sees only the stub, and ld_ready's beside the register that drives
# it. Each then drives 0.5 to 0.8 mm of wire, so it is sized to sg13g2_buf_8. The legalizer sets
# them down with the repair's cells.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved {}
foreach name $pin_order(load) {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![regexp {^sg13g2_(buf_|dlygate)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "eco_load_south: port $name does not end on one buffer or delay cell"
  }
  set buffer [[lindex $iterms 0] getInst]
  # The base's hold repair may have put a delay cell between an input and its buffer (run r12c:
  # ld_last and ld_data[0]). That cell is then the one beside the pin, sized up like a buffer, and
  # the hold repair below gives the path back the delay it needs.
  if {[string match sg13g2_dlygate* [[$buffer getMaster] getName]]} {
    set line [format "delay cell %s (%s) of port %s taken as its buffer" [$buffer getName] [[$buffer getMaster] getName] $name]
    puts "eco_load_south: $line"
    puts $summary $line
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]]
  } else {
    set driver ""
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set location [$driver getLocation]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  $buffer swapMaster $buffer_master
  lappend moved [$buffer getName]
  dict unset masters_before [$buffer getName]
}

# The moved buffers' nets are estimated from placement, every other net keeps the base's extraction.
proc read_spef_except {spef nets copy} {
  set list [open $copy.nets w]
  puts $list [join $nets \n]
  close $list
  exec awk -v names=$copy.nets {
    BEGIN { while ((getline line < names) > 0) drop[line] = 1 }
    /^\*[0-9]+ / && !started { name = $2; gsub(/\\/, "", name); if (name in drop) ids[$1] = 1 }
    /^\*D_NET / { started = 1; skip = ($2 in ids) }
    !skip { print }
    /^\*END/ { skip = 0 }
  } $spef > $copy
  read_spef -corner [lindex [split [file rootname $copy] _] end] $copy
}
proc moved_nets {names} {
  set nets [dict create]
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef_except $::env(BASE_REPORTS)/5_5_hold_$corner.spef [moved_nets $moved] $report_dir/eco_base_$corner.spef
}
report_slack "pins moved"
port_slack "pins moved"

# REPAIR
# Setup is repaired in the functional mode, as in every stage of the flow. With scan_en free, the
# repair on trial rP's database took up the scan enable's 3.5 ns input budget to 1,952 scan inputs
# (-1.961 ns), which the functional mode does not time, and stopped on a net that the incremental
# global route left open (RSZ-0074).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -max_utilization 75
unset_case_analysis [get_ports scan_en]
report_slack "setup repair"
port_slack "setup repair"
repair_timing -hold -hold_margin 0.05 -max_utilization 75
report_slack "hold repair"
legalize_new_cells $masters_before
check_placement
global_connect

# COUNT
set added 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)]} {
    incr added
  } elseif {[lsearch -exact $moved $name] < 0 && [$inst getLocation] ne $place_before($name)} {
    incr shifted
  }
}
foreach name [array names place_before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lsearch -exact $moved $name] < 0 && [[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr resized
  }
}
set removed [expr {[array size place_before] - ([llength [$block getInsts]] - $added)}]
set line [format "cells: %d added, %d resized, %d port buffers moved and sized up, %d others moved, %d removed, of %d" \
  $added $resized [llength $moved] $shifted $removed [array size place_before]]
puts "eco_load_south: $line"
puts $summary $line

# ROUTE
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
foreach name $pin_order(load) {
  dict set changed_nets [[[$block findBTerm $name] getNet] getName] 1
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "eco_load_south: nets routed again [dict size $changed_nets]"
puts $summary "nets routed again [dict size $changed_nets]"

source $::env(FLOW_DIR)/eco_antenna.tcl
set left [route_changed_nets eco_load_south $report_dir/eco_load_south_drc.rpt $report_dir/eco_load_south_antenna.log]
global_connect
set markers 0
if {[file exists $report_dir/eco_load_south_drc.rpt]} {
  set in [open $report_dir/eco_load_south_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts $summary "detailed route violations $markers"
puts $summary "antenna violations $left"
puts "eco_load_south: $markers route violations, $left antenna nets"

# The fill and the stream follow in flow/finish.tcl, which reads this file.
write_db $out_dir/5_5_hold.odb
extract $report_dir/eco_load_south.spef
report_slack "ECO, extracted"
port_slack "ECO, extracted"
close $summary
