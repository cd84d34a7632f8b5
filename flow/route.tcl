set input_db 4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing_report.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# test_mode is held low while repairing. Its reset bypass is live only in shift, where the raw
# resets have 30 ns, and the functional 5 ns bound would otherwise buffer every reset net.
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
set period 8.695

proc report_corners {label} {
  # Setup is read in the functional mode and hold with scan_en free, as they are repaired.
  set lines {}
  foreach {check side} {setup -max hold -min} {
    if {$check eq "setup"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner {slow fast} {
      lappend lines [format "%-16s %-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $label $corner $check \
        [sta::worst_slack $side -corner $corner] [sta::total_negative_slack $side -corner $corner]]
    }
    if {$check eq "setup"} {
      unset_case_analysis [get_ports scan_en]
    }
  }
  foreach line $lines {
    puts "route: $line"
    puts $::summary $line
  }
}

# Overflow is read from the router's congestion report, one marker per congested gcell edge.
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

set summary [open $report_dir/5_route.txt w]

# MACRO PIN DIODES
# The SRAM abstracts carry no antenna figures, so the router and check_antennas take every macro
# input for a pin without gate area. A diode goes beside each macro input and beside each gate that
# a macro drives, before routing. Tie nets are a few microns long and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set diode_count 0
proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "macro_diode_$::diode_count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[driven_by_tie $net]} {
        continue
      }
      # Pins are on the bottom edge, so the diode starts just below it and is legalized later.
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x [expr {[$macro_box yMin] - 4 * $dbu}]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink ne $iterm && [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set box [[$sink getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "route: $diode_count diodes beside macro pins"

# GLOBAL ROUTE
# Signals and clocks stay on Metal2 to Metal5 and pins on Metal1. Metal2 and Metal3 carry the pin
# access under the rows and are held back most. Adjustments of 0.65 and 0.5 there left a total
# overflow of 800 in the C channel and the east opening after 50 passes (22 minutes); 0.5 and 0.25
# left none in two minutes.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set congestion $report_dir/5_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
set overflow [overflow_count $congestion]
puts $summary "global route overflow markers $overflow"
estimate_parasitics -global_routing
report_corners "global route"

# REPAIR AT GLOBAL ROUTE
# ROUTE_REPAIR=0 skips timing and antenna repair, for a quick routed database that shows every class
# of violation.
set repair [expr {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR) ne "0"}]
if {$repair} {
  # The incremental session is open through the repair, so that every net the repair changes is
  # routed again and estimated from its route. Opened only after the repair, as up to run r11-6, it
  # left the repair judging new buffers on placement estimates: on r11-6 the repair ended at
  # -0.747 ns and read -2.968 ns once the changed nets were routed (runs/route_gate.rst).
  global_route -start_incremental
  # Transitions are repaired to 1.0 ns here, as in the ECO stage, against the kit's 2.507 ns limit.
  # Left at the kit's limit, r11-7's routed database extracted at -1.354 ns with 35 slew pins, and
  # the first ECO round changed 6,152 cells and 2,987 nets to reach +0.251 ns, which routed the
  # whole layout again (2 h 14 min of run rel-1). With the bound here (trial rT on r11-7's tree),
  # the routed database extracted at +0.180 ns before any ECO (runs/route_gate.rst).
  set_max_transition 1.0 [current_design]
  repair_design
  # Setup is repaired in the functional mode, where scan_en is held at 0. Shift has 40 ns, and the
  # scan enable stays free for hold repair, which must cover the shift paths.
  # The buffering pass isolates the late branch of a critical net behind one more rebuffer cell in
  # each pass. On r11-6 that strung 48 buf_1 cells ahead of perf_cycles[3]. As in placement, the
  # chains go after the buffering pass, and a pass that only sizes and swaps pins follows.
  source $::env(FLOW_DIR)/rebuffer_chains.tcl
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -max_utilization 70
  set chains [remove_rebuffer_chains]
  puts "route: $chains chained rebuffer cells removed"
  puts $summary "chained rebuffer cells removed $chains"
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffering
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05 -max_utilization 70
  detailed_placement
  file delete -force $congestion
  # The incremental router can stop with GRT-0228 on an edge whose usage has wrapped to 65535 (run
  # r12, after the hold repair and legalization). The whole layout is then routed again from scratch,
  # which gives every net that the repair changed a route all the same.
  if {[catch {global_route -end_incremental -congestion_report_file $congestion -allow_congestion} message]} {
    puts "route: incremental global route stopped ($message), the whole layout is routed again"
    puts $summary "incremental global route stopped, whole layout routed again"
    file delete -force $congestion
    global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
  }
  set overflow [overflow_count $congestion]
  estimate_parasitics -global_routing
  report_corners "repaired"

  # ANTENNAS
  # Diodes go in where the router's estimate shows a gate over the ratio, with a 30% margin for the
  # detailed router's own wiring. The macro clock taps and the AXI clock delay chain were fixed
  # against timing repair at the tree and are released first, since a diode may join any net.
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  check_placement
  set overflow [overflow_count $congestion]
  puts $summary "overflow markers after repair $overflow"
}
write_db $out_dir/5_1_grt.odb
write_guides $out_dir/5_1_grt.guide
timing_report $report_dir/5_1_grt_timing.txt
# The report frees scan_en and test_mode on its way out; test_mode is held low again, or the gate
# below reads the test-mode reset bypass against the functional 5 ns bound (-4.28 ns for -0.47 ns).
set_case_analysis 0 [get_ports test_mode]

# GATE
# Detailed routing starts only with no overflow and setup within 5% of the period. ROUTE_ANYWAY=1
# routes a database that misses them, so that sign-off can see every class of violation.
set_case_analysis 0 [get_ports scan_en]
set wns [sta::worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
if {$overflow > 0 || $wns < -0.05 * $period} {
  set message [format "route: %d overflow markers and setup WNS %.3f ns" $overflow $wns]
  if {![info exists ::env(ROUTE_ANYWAY)] || $::env(ROUTE_ANYWAY) ne "1"} {
    close $summary
    error "$message, not routed"
  }
  puts "$message, routed on request"
  puts $summary "$message, routed on request"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Antenna violations that the detailed router leaves get diodes and a further route, at most twice.
for {set round 0} {$repair && $round < 2 && [check_antennas -report_file $report_dir/5_route_antenna_$round.log] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
set antennas [check_antennas -report_file $report_dir/5_route_antenna.log]

set markers 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set in [open $report_dir/5_route_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts $summary "detailed route violations $markers"
puts $summary "antenna violations $antennas"
close $summary

write_db $out_dir/5_route.odb
