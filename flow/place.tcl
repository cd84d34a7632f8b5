set input_db 3_scan.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORTS AND TIES
buffer_ports
# Every load of a constant gets its own tie cell beside it: the resets of flops without one and the
# SRAMs' mask and test pins. The pin is named through its library, which is the corner's Liberty.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
source $::env(FLOW_DIR)/rebuffer_chains.tcl
# Setup is repaired in the functional mode. scan_en and test_mode are held at 0 there and shift has
# 40 ns, so their paths need no setup repair; they stay free for the later hold repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The repair strings rebuffer cells in series on some paths and then fails on them (75 on one
# sequencer path). After each buffering pass, every rebuffer that drives only another rebuffer goes,
# and a sizing pass without buffering follows. One round stopped near -2 ns after buffering and -1 ns
# after sizing, with weak gates still on long wires, so a second round follows.
for {set round 1} {$round <= 2} {incr round} {
  repair_timing -setup -skip_last_gasp -max_passes 10 -repair_tns 50

  puts "place: round $round removes [remove_rebuffer_chains] chained rebuffer cells"
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_last_gasp -max_passes 10 -repair_tns 50 -skip_buffering
  puts [format "place: round %d setup WNS %.3f ns" $round [sta::worst_slack -max -corner slow]]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# Legalizing moved the worst paths by 0.3 ns, so a sizing pass and a second legalization follow.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp -max_passes 10 -repair_tns 50 -skip_buffering
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_report.tcl
timing_report $report_dir/3_place_timing.txt

write_db $out_dir/3_place.odb
