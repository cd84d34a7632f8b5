# CLOCK ECO
# Sign-off holds every register clock pin to 150 ps of transition at typical, and every register on
# a port path to within 0.5 ns of the mean clock arrival at slow. On run r9-2's routed database
# three C capture registers hung directly on branch nets of the register tree, beside leaf buffers,
# at the end of 0.43 pF nets (241 to 384 ps at typical), and three result-stream registers came
# 0.52 ns late behind a branch net of 0.44 pF (runs/r9_route.rst). On the routed, extracted
# database this stage gives each register whose clock transition is over 0.15 ns at slow a leaf
# buffer of its own beside it, and moves the leaf buffer of each port register that is more than
# 0.45 ns late one level up the tree. The changed nets are routed again around the other wires.
# Hold is repaired afterwards on this stage's extraction (flow/hold_eco.tcl).
set input_db 5_3_antenna.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_common.tcl
set summary [open $report_dir/5_4_clock.txt w]
# The wires are read from the antenna stage's extraction of this database, not extracted here:
# extraction in this session rewrites the router's wires, and the detailed router then stops on
# them (DRT-1010, a jog onto an off-track pin read as a non-orthogonal segment).
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/5_3_antenna_$corner.spef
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

set slew_bar 0.15
set late_bar 0.45

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Clock arrival in ns at the slow corner, midway between early and late, as the SDC's mean arrival
# counts it.
proc arrival {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}
proc clock_report {label} {
  set worst_slew 0.0
  set over 0
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set slew [get_property [sta_pin [$inst findITerm CLK]] slew_max]
    if {$slew > $::slew_bar} {
      incr over
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  set times {}
  foreach name [dict keys $::port_registers] {
    set time [arrival [[$::block findInst $name] findITerm CLK]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst_off 0.0
  foreach time $times {
    set worst_off [expr {max($worst_off, abs($time - $mean))}]
  }
  set line [format "%-22s register clock slew worst %.3f ns, %d over %.2f ns; port registers %d, mean %.3f ns, worst off %.3f ns" \
    $label $worst_slew $over $::slew_bar [llength $times] $mean $worst_off]
  puts "clock_eco: $line"
  puts $::summary $line
  return $mean
}

# PORT REGISTERS
# Registers reached from a data input, or reaching an output, through at most eight gates, as
# scripts/check_clocks.tcl counts them.
proc registers_from_net {net forward depth found_name} {
  upvar $found_name found
  if {$depth > 8 || $net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$forward && [$iterm isInputSignal]} {
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            registers_from_net [$output getNet] 1 [expr {$depth + 1}] found
          }
        }
      }
    } elseif {!$forward && [$iterm isOutputSignal]} {
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            registers_from_net [$input getNet] 0 [expr {$depth + 1}] found
          }
        }
      }
    }
  }
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk s_axi_aclk rst_n s_axi_aresetn scan_en test_mode}} {
    continue
  }
  registers_from_net [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0 port_registers
}
set mean [clock_report "routed, extracted"]

# EDITS
# The global router follows the edits from here, so that only the changed nets get new guides.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
incremental_route_settings
global_route -start_incremental
set changed_nets [dict create]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_16]

# Own leaf buffers for registers with a slow clock edge.
set added 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set slew [get_property [sta_pin $clock_pin] slew_max]
  if {$slew <= $slew_bar} {
    continue
  }
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkeco_buf_$added"]
  set leaf_net [odb::dbNet_create $block "clkeco_net_$added"]
  $leaf_net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  $clock_pin connect $leaf_net
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  dict set changed_nets [$net getName] 1
  dict set changed_nets [$leaf_net getName] 1
  set line [format "leaf buffer clkeco_buf_%d for %s (clock slew %.3f ns at slow, net %s)" $added [$inst getName] $slew [$net getName]]
  puts "clock_eco: $line"
  puts $summary $line
  incr added
}

# Leaf buffers of late port registers, one level up.
set moved_leaves [dict create]
foreach name [dict keys $port_registers] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set time [arrival $clock_pin]
  if {$time eq "" || $time - $mean <= $late_bar} {
    continue
  }
  set leaf [driver_of [$clock_pin getNet]]
  if {$leaf eq "" || [dict exists $moved_leaves [[$leaf getInst] getName]]} {
    continue
  }
  set leaf_input [[$leaf getInst] findITerm A]
  set branch_net [$leaf_input getNet]
  set branch [driver_of $branch_net]
  if {$branch eq ""} {
    continue
  }
  set parent_net [[[$branch getInst] findITerm A] getNet]
  if {[llength [$parent_net getITerms]] > 8} {
    continue
  }
  $leaf_input disconnect
  $leaf_input connect $parent_net
  dict set moved_leaves [[$leaf getInst] getName] 1
  dict set changed_nets [$branch_net getName] 1
  dict set changed_nets [$parent_net getName] 1
  set line [format "leaf buffer %s of port register %s (%.3f ns, %.3f ns after the mean) moved from %s to %s" \
    [[$leaf getInst] getName] $name $time [expr {$time - $mean}] [$branch_net getName] [$parent_net getName]]
  puts "clock_eco: $line"
  puts $summary $line
}

# Later clocks for registers that end a setup miss. On run r10-1 the ECO's two rounds left the
# sequencer's operand and write-back registers 0.2 to 0.3 ns short (runs/r10_route.rst), at the end
# of about forty gates of control logic, while the paths that start at them have over 7 ns to
# spare. Each such register whose own paths have at least 1 ns more slack than it needs gets a
# leaf of its own behind a chain of small buffers, about 0.12 ns each at slow, enough for its miss
# and 0.1 ns more. Hold into it is repaired afterwards (flow/hold_eco.tcl).
# A register within 0.05 ns of a miss counts too, the margin of the ECO's setup repair: on run
# r11-3's database (trial C, runs/r11_route.rst) the stage's own buffers and routes moved a
# neighbour of the five registers it delayed, rec_carried[10], from a few ps of slack to -0.002 ns.
set skew_master [[ord::get_db] findMaster sg13g2_buf_2]
set skewed 0
dict for {name entry} [setup_skew_plan] {
  lassign $entry kind slack from_slack stages
  if {$kind ne "register"} {
    set line [format "endpoint %s has %.3f ns of setup slack and is not a register's" $name $slack]
    puts "clock_eco: $line"
    puts $summary $line
    continue
  }
  if {$stages == 0} {
    set line [format "register %s has %.3f ns of setup slack; its own paths have %.3f ns, so its clock stays" $name $slack $from_slack]
    puts "clock_eco: $line"
    puts $summary $line
    continue
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set from [$clock_pin getNet]
  dict set changed_nets [$from getName] 1
  $clock_pin disconnect
  set location [$inst getLocation]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $skew_master "clkeco_skew_${skewed}_$stage"]
    set net [odb::dbNet_create $block "clkeco_skew_net_${skewed}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    dict set changed_nets [$net getName] 1
    set from $net
  }
  $clock_pin connect $from
  set line [format "register %s has %.3f ns of setup slack; its own paths have %.3f ns; clock delayed by %d buffers" \
    $name $slack $from_slack $stages]
  puts "clock_eco: $line"
  puts $summary $line
  incr skewed
}

# New cells are legalized around the others, which stay where they are; a cell that moves all the
# same takes its nets along.
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
}
legalize_new_cells $masters_before
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && $place_before($name) ne [$inst getLocation] && ![string match clkeco_* $name]} {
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
global_connect
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set line "leaf buffers added $added, leaf buffers moved up [dict size $moved_leaves], registers clocked later $skewed, nets routed again [dict size $changed_nets]"
puts "clock_eco: $line"
puts $summary $line

# ROUTE
# Diodes and a further route where a rerouted net breaks the antenna rule, at most four rounds.
source $::env(FLOW_DIR)/eco_antenna.tcl
set left [route_changed_nets clock_eco $report_dir/5_4_clock_drc.rpt $report_dir/5_4_clock_antenna.log]
global_connect
set markers 0
if {[file exists $report_dir/5_4_clock_drc.rpt]} {
  set in [open $report_dir/5_4_clock_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $in
}
puts $summary "detailed route violations $markers"
puts $summary "antenna violations $left"
puts "clock_eco: $markers route violations, $left antenna nets"

# Written before extraction, which drops the router's patches.
write_db $out_dir/5_4_clock.odb
extract $report_dir/5_4_clock.spef
report_slack "clock eco, extracted"
clock_report "clock eco, extracted"
close $summary
