# ECO ROUTING
# The repaired database is routed again, with antenna repair, and judged on extracted wires.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_2_eco"}]
set input_db ${eco_name}_placed.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
set summary [open $report_dir/$eco_name.txt a]

set changed_nets [dict create]
set in [open $out_dir/${eco_name}_changed_nets.txt]
while {[gets $in name] >= 0} {
  if {$name ne ""} {
    dict set changed_nets $name 1
  }
}
close $in

# A round that found setup and hold met (flow/eco.tcl) passes the database on unchanged.
if {[file exists $out_dir/${eco_name}_passed_on]} {
  puts "eco: no repair in this round; the database passes on unchanged"
  puts $summary "no repair, not routed again"
  file copy -force $out_dir/$input_db $out_dir/$eco_name.odb
  file mtime $out_dir/$eco_name.odb [clock seconds]
  close $summary
  exit
}

# WIRES TAKEN UP
# Every signal wire is taken up and the whole layout routed again. Routing only the nets that the
# repair changed, around the wires of the rest, left the detailed router with 843,327 violations at
# 80% of its first pass, against 16,644 for a full route (runs/eco_base.rst). The router also reads
# a jog onto an off-track pin in an existing wire as a non-orthogonal segment and stops (DRT-1010).
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: $taken signal wires taken up"
puts $summary "signal wires taken up $taken"

# Supply pins of every cell, the repair's buffers among them.
global_connect

# GUIDES KEPT
# A fresh global route of the whole layout moves most nets: on a placed database with 30 buffers
# added, it gave 39,352 of 63,275 untouched nets other guides than before. The repair judged every
# untouched net on its routed, extracted wires, so each net whose pins are those of the routed
# database (flow/eco.tcl's list names the others) and still lie inside its guides keeps the first
# route's guides, and only the rest take the new global route's. A resized cell that stayed in
# place keeps its nets' guides. ECO_FRESH_GUIDES=1 routes every net on the new global route instead.
proc pins_in_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set inside 0
    foreach box $boxes {
      if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
set keep_guides [expr {![info exists ::env(ECO_FRESH_GUIDES)] || $::env(ECO_FRESH_GUIDES) ne "1"}]
array set saved {}
set outside 0
if {$keep_guides} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
      continue
    }
    if {![pins_in_guides $net]} {
      incr outside
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      set saved([$net getName]) $guides
    }
  }
}

# GLOBAL ROUTE
# Same settings as the route stage (three minutes).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50 -allow_congestion

set restored 0
set moved 0
foreach name [array names saved] {
  set net [$block findNet $name]
  set now {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend now [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {$now ne $saved($name)} {
    incr moved
  }
  $net clearGuides
  foreach guide $saved($name) {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set kept [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $kept setIsJumper $jumper
    $kept setIsConnectedToTerm $to_term
  }
  incr restored
}
set line "nets with new pins [dict size $changed_nets], with a pin outside its guides $outside, guides kept on $restored nets (the new global route had moved $moved of them)"
puts "eco: $line"
puts $summary $line

# ROUTE
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
# Rerouted long nets can break the antenna rule again: diodes and a further route, at most twice.
for {set round 0} {$round < 2 && [check_antennas -report_file $report_dir/${eco_name}_antenna_$round.log] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

set markers 0
if {[file exists $report_dir/${eco_name}_drc.rpt]} {
  set in [open $report_dir/${eco_name}_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts $summary "detailed route violations $markers"
puts $summary "antenna violations [check_antennas -report_file $report_dir/${eco_name}_antenna.log]"

# The database is written before extraction, which drops the router's patches: written after it,
# run rtl-8-eco lost them and failed 19,592 minimum-area rules at sign-off.
write_db $out_dir/$eco_name.odb
extract $report_dir/${eco_name}_after.spef
report_slack "eco, extracted"
close $summary
