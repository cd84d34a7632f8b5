set input_db 3_place.odb
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# test_mode is held low while repairing. Its reset bypass is live only in shift, where the raw
# resets have 30 ns, and the functional 5 ns bound would otherwise buffer every reset net.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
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

# MACRO CLOCK PINS
# The nine SRAM clock pins leave the register tree before it is built. They are hung on an earlier
# tap afterwards, so that each macro is clocked ahead of the registers around it.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq $clock_net} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    error "macro [$inst getName] has no pin on the clk net"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  dict set macro_clocks $inst $pins
}
puts "cts: [dict size $macro_clocks] macros taken off the register tree"

# TREES
repair_clock_inverters
# Every clock net stays within the kit's fanout limit of 8, so leaves are clustered by 8 and the
# trunk is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -apply_ndr none \
  -obstruction_aware \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# FANOUT
# The builder left one buffer over 16 registers on each small gated tree of the load stream. Such
# a net is split into groups of at most 8 neighbouring loads, each behind a buffer of its own, so
# that every load still sees one more stage.
set split_master sg13g2_buf_8
set split_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf_|slgcp_)} $master]} {
    continue
  }
  set input [$inst findITerm [expr {[string match *slgcp* $master] ? "CLK" : "A"}]]
  if {[$input getNet] eq "NULL" || ![sta::is_clock [sta_pin $input]]} {
    continue
  }
  set output [$inst findITerm [expr {[string match *slgcp* $master] ? "GCLK" : "X"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [iterm_xy $iterm] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      lappend pins [sta_pin $iterm]
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -net [sta::find_net [$net getName]] -load_pins $pins -buffer_cell $split_master \
      -buffer_name "clkfan_$split_count" -net_name "clkfan_net_$split_count" \
      -location [list [um [expr {$sum_x / [llength $group]}]] [um [expr {$sum_y / [llength $group]}]]]
    incr split_count
  }
}
puts "cts: $split_count buffers split clock nets over the fanout limit"
estimate_parasitics -placement
detailed_placement
write_db $out_dir/4_1_tree.odb

# CLOCK BALANCE
# The AXI tree is small and reaches its registers far sooner than the core tree, and every
# crossing between the two is a timed path. A chain of buffers at the s_axi_aclk port brings its
# mean arrival within 0.1 ns of clk's at the slow corner, so the crossings need no hold repair.
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}
set axi_port [$block findBTerm s_axi_aclk]
set axi_root [$axi_port getNet]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set chain_x [$axi_box xMin]
set chain_y [expr {[$core_box yMax] - 4 * $dbu}]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set stage_delay 0.09
set chain {}
set gap [expr {[mean_arrival clk] - [mean_arrival s_axi_aclk]}]
puts [format "cts: clk mean arrival %.3f ns, s_axi_aclk %.3f ns before the balance" [mean_arrival clk] [mean_arrival s_axi_aclk]]
for {set round 0} {$round < 4 && $gap > 0.1} {incr round} {
  set stages [expr {max(1, int(round(($round ? 1.0 : 0.7) * $gap / $stage_delay)))}]
  set before [mean_arrival s_axi_aclk]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [llength $chain]
    set buffer [odb::dbInst_create $block $delay_master "axi_clkdelay_$index"]
    set net [odb::dbNet_create $block "axi_clkdelay_net_$index"]
    $net setSigType CLOCK
    foreach iterm [$axi_root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $axi_root
    [$buffer findITerm X] connect $net
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
  }
  detailed_placement
  estimate_parasitics -placement
  set after [mean_arrival s_axi_aclk]
  set stage_delay [expr {max(0.02, ($after - $before) / $stages)}]
  set gap [expr {[mean_arrival clk] - $after}]
  puts [format "cts: %d delay buffers on s_axi_aclk, %.3f ns each, clk leads by %.3f ns" [llength $chain] $stage_delay $gap]
}

# TAPS
# Nets of the ungated clk tree from the port down through buffers, with their level.
set tree_nets [list $clock_net]
set level($clock_net) 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $inst] || [regexp {_inv_} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL" && ![info exists level($out)]} {
      set level($out) [expr {$level($net) + 1}]
      lappend tree_nets $out
    }
  }
}

# Registers around a macro: the capture flops on its outputs, and the flops that drive its inputs
# through at most eight gates.
proc registers_around {macro} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
          dict set found [$inst getName] [$inst findITerm CLK]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend frontier [list $net 0]
    }
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]] || $depth > 8} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] [$inst findITerm CLK]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend frontier [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc earliest {iterms} {
  set times {}
  foreach iterm $iterms {
    set time [arrival $iterm]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

# The required advance is 0.6 ns. The taps aim 0.15 ns further ahead, because the repair that
# follows still moves the leaves a little.
set advance 0.6
set aim [expr {$advance + 0.15}]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_buffers {}
set tap_nets {}
set stage_length 400.0
sta::worst_slack_cmd max

foreach macro [dict keys $macro_clocks] {
  set pins [dict get $macro_clocks $macro]
  set role [lindex [split [$macro getName] .] end-1]
  set around [registers_around $macro]
  set register_arrival [earliest $around]
  set target [expr {$register_arrival - $aim}]

  # Macro clock pins' centre
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]

  set tried {}
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    # Tree nets with a load to spare under the fanout limit are candidates. A tap reaches the macro
    # through one buffer every 400 um, each estimated at 0.15 ns. Of those that can make the target,
    # the tap with the fewest buffers and then the latest arrival is taken.
    set best ""
    foreach net $tree_nets {
      if {$net in $tried} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - ($net eq $clock_net ? 0 : 1)}]
      if {$loads >= 8} {
        continue
      }
      set points {}
      if {$net eq $clock_net} {
        set driver_arrival 0.0
        foreach bpin [[$block findBTerm clk] getBPins] {
          set box [$bpin getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
      } else {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
          lappend points [iterm_xy $iterm]
        }
        set driver_arrival [arrival $driver]
        if {$driver_arrival eq ""} {
          continue
        }
      }
      set near 1e12
      foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $near} {
          set near $distance
          set near_point $point
        }
      }
      set stages [expr {max(1, int(ceil([um $near] / $stage_length)))}]
      set estimate [expr {$driver_arrival + 0.15 * $stages + 0.05}]
      if {$estimate > $target} {
        continue
      }
      if {$best eq "" || $stages < $best_stages || ($stages == $best_stages && $estimate > $best_estimate)} {
        set best $net
        set best_stages $stages
        set best_estimate $estimate
        set best_point $near_point
        set best_distance $near
      }
    }
    if {$best eq ""} {
      error "cts: no tap on the clk tree reaches [$macro getName] [format %.3f $aim] ns ahead"
    }

    # Buffers spaced evenly from the tap to the macro's clock pins
    lassign $best_point tap_x tap_y
    set buffers {}
    set nets {}
    set from $best
    for {set stage 0} {$stage < $best_stages} {incr stage} {
      set buffer [odb::dbInst_create $block $tap_master "sram_clkbuf_${role}_$stage"]
      set net [odb::dbNet_create $block "sram_clk_${role}_$stage"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $net
      set share [expr {double($stage) / $best_stages}]
      $buffer setLocation [expr {round($tap_x + $share * ($pin_x - $tap_x))}] [expr {round($tap_y + $share * ($pin_y - $tap_y))}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend nets $net
      set from $net
    }
    foreach iterm $pins {
      $iterm connect $from
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set macro_arrival [expr {max([arrival [lindex $pins 0]], [arrival [lindex $pins end]])}]
    set slew 0.0
    foreach iterm $pins {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max_rise])}]
    }
    set register_arrival [earliest $around]
    set got [expr {$register_arrival - $macro_arrival}]
    puts [format "cts: %-8s tap %-28s level %2d, %5.0f um, %d buffers, macro %.3f ns slew %.3f ns, registers from %.3f ns, advance %.3f ns" \
      $role [$best getName] $level($best) [um $best_distance] $best_stages $macro_arrival $slew $register_arrival $got]
    if {$got >= $aim - 0.02} {
      break
    }

    # Short of the aim: undo and look for an earlier tap.
    lappend tried $best
    foreach iterm $pins {
      $iterm disconnect
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set target [expr {$target - ($aim - $got) - 0.02}]
  }
  if {$got < $advance} {
    error "cts: [$macro getName] is clocked only [format %.3f $got] ns ahead"
  }
  lappend tap_buffers {*}$buffers
  lappend tap_nets {*}$nets
}

# The new clock buffers get their supplies before they are fixed, since global_connect skips a
# cell that is marked dont_touch. Repair may then neither resize nor remove them.
global_connect
foreach buffer [concat $chain $tap_buffers] {
  set_dont_touch [get_cells [$buffer getName]]
}
foreach net $tap_nets {
  set_dont_touch [get_nets [$net getName]]
}
estimate_parasitics -placement

# TIMING REPAIR
# The SDC is read again with the tree built, so port delays count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_design
# Setup is repaired in the functional mode, where scan_en is held at 0. Shift has 40 ns, and the
# scan enable stays free for hold repair, which must cover the shift paths.
# The buffering pass is followed, as in placement, by the removal of the rebuffer chains it strings
# and a pass that only sizes and swaps pins. On run r11-6 the buffering pass alone ended at
# -0.260 ns with 43 chained rebuffer cells, which read -0.611 ns once legalized.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization 70
puts "cts: [remove_rebuffer_chains] chained rebuffer cells removed"
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffering
unset_case_analysis [get_ports scan_en]
# Hold is repaired with 50 ps to spare at both corners, which covers the change from placement
# estimates to extracted wires.
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
# Setup is read in the functional mode and hold with scan_en free, as they were repaired.
set report [open $report_dir/4_cts.txt w]
foreach {check side} {setup -max hold -min} {
  if {$check eq "setup"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach corner {slow fast} {
    puts $report [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check \
      [sta::worst_slack $side -corner $corner] [sta::total_negative_slack $side -corner $corner]]
  }
  if {$check eq "setup"} {
    unset_case_analysis [get_ports scan_en]
  }
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_design_area

write_db $out_dir/4_cts.odb
