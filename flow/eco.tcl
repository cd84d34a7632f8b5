# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold are repaired on the routed database, judged on wires extracted
# as sign-off extracts them. The stages before this one estimate wires with the calibrated figures
# of flow/setup.tcl; at the platform's own figures, long routed nets here extracted at 1.3 to 2.3
# times the estimate (runs/eco_base.rst), and with the calibrated ones a few paths still extract up
# to 0.36 ns worse than estimated (runs/route_gate.rst).
#
# ROUNDS
# The first round (5_2_eco) works on the routed database and a second (5_2b_eco) on the first
# round's. Each repairs only on a miss (below), and otherwise passes the database on unchanged.
# On trial rP the route stage's database met setup at +0.180 ns with no slew or capacitance pin, so
# neither round routed the layout again (runs/route_gate.rst). On run r10-1 the first round
# stopped at -0.408 ns on its estimate (RSZ-0062, operand-select paths of the sequencer) and
# extracted at -0.323 ns after routing (runs/r10_route.rst).
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_2_eco"}]
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set only_on_miss [expr {[info exists ::env(ECO_ONLY_ON_MISS)] && $::env(ECO_ONLY_ON_MISS) eq "1"}]
file delete -force $::env(OUT_DIR)/${eco_name}_passed_on
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# test_mode is held low, as in every repair: its reset bypass is timed in shift only.
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/eco_common.tcl

set summary [open $report_dir/$eco_name.txt w]
extract $report_dir/${eco_name}_before.spef
report_slack "routed, extracted"

# A round repairs only on a setup miss or a slew or capacitance pin over its limit on extracted
# wires. Hold is left to the clock and hold ECOs, which repair it on the extraction with only the
# changed nets routed again; a repair here routes the whole layout again. A setup miss is left to
# the clock ECO too where it ends only at registers that the clock ECO clocks later (at most
# twenty, by the rule of setup_skew_plan in flow/eco_common.tcl). On run r12c the first round's
# whole route took 6,400 s at twelve threads and extracted at -0.048 ns, on five endpoints, and the
# second round's repair would have routed the whole layout again for them (runs/r12.rst).
if {$only_on_miss} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set to_clock_eco 0
  if {$setup < 0.0 && $electrical == 0} {
    set plan [setup_skew_plan]
    set to_clock_eco [expr {[dict size $plan] <= 20}]
    dict for {name entry} $plan {
      lassign $entry kind slack from_slack stages
      puts [format "eco: endpoint %s (%s) setup %.3f ns, its own paths %.3f ns, later clock by %d buffers" \
        $name $kind $slack $from_slack $stages]
      if {$stages == 0} {
        set to_clock_eco 0
      }
    }
  }
  if {$electrical == 0 && ($setup >= 0.0 || $to_clock_eco)} {
    if {$setup >= 0.0} {
      puts "eco: setup, slew and capacitance met on extracted wires; the database passes on unchanged"
      puts $summary "no repair: setup, slew and capacitance met"
    } else {
      puts "eco: slew and capacitance met, setup missed only at registers that the clock ECO clocks later; the database passes on unchanged"
      puts $summary "no repair: slew and capacitance met, setup left to the clock ECO"
    }
    close [open $out_dir/${eco_name}_changed_nets.txt w]
    close [open $out_dir/${eco_name}_passed_on w]
    # The input file is copied, since a database written after extraction loses the router's
    # patches (see flow/eco_route.tcl).
    file copy -force $out_dir/$input_db $out_dir/${eco_name}_placed.odb
    file mtime $out_dir/${eco_name}_placed.odb [clock seconds]
    close $summary
    exit
  }
}

# Every cell's master and place, to count what the repair changes, and every signal net's pins, so
# that the routing stage can keep the first route's guides for each net that the repair leaves alone.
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
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# REPAIR
# Extracted wires stand for every net, and a net that the repair splits or moves is estimated from
# placement with the calibration in flow/wire_rc.tcl. The global router stays out of the repair:
# its estimate fails on some routed pins (RSZ-0074) and its incremental mode on others (GRT-0703).
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/${eco_name}_before_$corner.spef
}
report_slack "routed, extracted again"
# The repair strings rebuffer cells in series, as it did in placement (runs/place_chains.rst): on
# run r9-2's global route, 19 rebuffer cells of the smallest size in series took 2.5 ns of the worst
# path (runs/r9_route.rst). The chains go before the repair and after its buffering pass.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
proc remove_chains {label} {
  set count [remove_rebuffer_chains]
  puts "eco: $label: $count chained rebuffer cells removed"
  puts $::summary "$label: chained rebuffer cells removed $count"
}
remove_chains "before repair"
report_slack "chains removed"
# Slew and capacitance first, with margin for the estimate, then setup in the functional mode: a
# buffering pass, the chains it strung removed, electrical repair again and a pass that only sizes
# and swaps pins. Hold follows with scan_en free (the shift paths' hold misses at the fast corner).
# Transitions are repaired to 1.0 ns here, against the kit's 2.507 ns limit. Many of the kit's
# complex gates come in one drive strength only (xnor2, xor2, a221oi, o21ai), and on run r9-2 the
# worst path after repair still had such gates on 46 to 131 fF of wire, with transitions of 0.94 to
# 1.68 ns and 0.74 to 1.32 ns of delay each. Trial on r9-2's 5_1_grt.odb on placement estimates:
# -0.375 ns after repair at the kit's limit, +0.266 ns at 1.0 ns, for 6,411 cells new, resized or
# moved against 257 (runs/r9_route.rst). From here on this stage counts slew pins against 1.0 ns.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 15 -cap_margin 15
report_slack "electrical repair"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75
report_slack "setup repair"
remove_chains "after setup repair"
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75 -skip_buffering
unset_case_analysis [get_ports scan_en]
report_slack "sizing pass"
repair_timing -hold -hold_margin 0.05 -max_utilization 75
report_slack "hold repair"
detailed_placement
check_placement
# New buffers have their supply pins joined here; left open, each overlaps the rails as a short.
global_connect
report_slack "placed"

# CHANGES
# A net counts as changed when its pins differ from the routed database's; the list goes to the
# routing stage, which also reroutes each net that a moved or resized cell has taken out of its
# guides.
set changed 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    incr changed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
    dict set changed_nets $name 1
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $changed_nets] nets changed"
puts $summary "cells new, resized or moved $changed"
puts $summary "nets changed [dict size $changed_nets]"
set out [open $out_dir/${eco_name}_changed_nets.txt w]
puts $out [join [lsort [dict keys $changed_nets]] \n]
close $out
write_db $out_dir/${eco_name}_placed.odb
close $summary
