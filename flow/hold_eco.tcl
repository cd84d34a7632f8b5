# HOLD ECO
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
# Hold with scan_en free, so that the shift paths count, and 50 ps to spare. Only the buffers that
# the repair adds or resizes are legalized.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
incremental_route_settings
global_route -start_incremental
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
detailed_route -output_drc $report_dir/5_5_hold_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
set left [check_antennas -report_file $report_dir/5_5_hold_antenna.log]
while {$left > 0 && $rounds < 4} {
  incr rounds
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $report_dir/5_5_hold_drc.rpt -droute_end_iter 64 -verbose 1
  set left [check_antennas -report_file $report_dir/5_5_hold_antenna.log]
}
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
close $summary
