# ANTENNA ECO
# The ECO's routing allows two rounds of diodes; on run r9-2 they left 2 nets over the ratio (one
# on Metal4 at 594 against 200, runs/r9_route.rst). On the routed database, each round here puts a
# diode where check_antennas finds a gate over the ratio and routes the changed nets again, until
# none is left or four rounds have run. In routed mode the repair places one diode a pin and round.
# It takes the database of the ECO's second round, which is the first round's when that met timing.
set input_db 5_2b_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
set summary [open $report_dir/5_3_antenna.txt w]

# A diode may join any net, also those fixed against timing repair at the clock tree.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

set rounds 0
set left [check_antennas -report_file $report_dir/5_3_antenna_0.log]
puts "antenna: $left nets over the ratio on the routed database"
puts $summary "nets over the ratio before $left"
while {$left > 0 && $rounds < 4} {
  incr rounds
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $report_dir/5_3_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  set left [check_antennas -report_file $report_dir/5_3_antenna_$rounds.log]
  puts "antenna: round $rounds, $left nets over the ratio"
  puts $summary "round $rounds nets over the ratio $left"
}
global_connect

set markers 0
if {[file exists $report_dir/5_3_antenna_drc.rpt]} {
  set in [open $report_dir/5_3_antenna_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts "antenna: $markers detailed route violations"
puts $summary "detailed route violations $markers"

# Written before extraction, which drops the router's patches.
write_db $out_dir/5_3_antenna.odb
extract $report_dir/5_3_antenna.spef
report_slack "antenna, extracted"
close $summary
