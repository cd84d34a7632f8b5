set input_db 5_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $report_dir/5_2_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_2_eco_before.spef
}

proc report_slack {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set line [format "%-8s setup slow %7.3f ns, hold slow %7.3f ns, hold fast %7.3f ns" $label $setup $hold_slow $hold_fast]
  puts "eco: $line"
  puts $::summary $line
}
set summary [open $report_dir/5_2_eco.txt w]
report_slack "routed"

# Every cell's master and place, to find the nets that the repair touches.
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Setup is repaired in the functional mode and hold with scan_en free, on the extracted wires,
# with sizing first so that few new cells need a place.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization 70
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02 -max_utilization 70
detailed_placement
check_placement

# Wires of every net on a new, resized or moved cell are taken up, so that the router draws them
# again to the pins as they now are.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The detailed router also refuses the existing wires of nets on the block's pins, which it reads
# back as non-orthogonal where they jog onto an off-track pin (DRT-1010); those are drawn again too.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
puts $summary "nets routed again [dict size $touched]"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

set markers 0
if {[file exists $report_dir/5_2_eco_drc.rpt]} {
  set in [open $report_dir/5_2_eco_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts $summary "detailed route violations $markers"
puts $summary "antenna violations [check_antennas -report_file $report_dir/5_2_eco_antenna.log]"

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $report_dir/5_2_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_2_eco_after.spef
}
report_slack "eco"
close $summary

write_db $out_dir/5_2_eco.odb
