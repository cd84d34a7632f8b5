# Usage: CLOCK_DB=build/oolong_qp/4_cts.odb CLOCK_SDC=constraints/func.sdc openroad -exit scripts/check_clocks.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set database $::env(CLOCK_DB)
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/backend/clocks.txt"}]
set_thread_count 4

# LIMITS
set advance_limit 0.6       ;# ns, SRAM clock ahead of the registers around it, slow corner
set macro_slew_limit 0.2    ;# ns, SRAM clock pins, slow corner
set port_share 0.03         ;# registers on port paths near the mean arrival: 3% of the period
set port_least 0.5          ;# or 0.5 ns, whichever is more

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram/lib/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${name}_fast_1p32V_m55C.lib
}
read_db $database
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set block [ord::get_db_block]

# Routed wires are extracted; a placed database gets placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set failures {}
set out [open $report_file w]
proc say {line} {
  puts $::out $line
  puts "clocks: $line"
}
say "database $database ([expr {$routed ? "extracted" : "placement estimates"}])"

# REGISTER LATENCIES
# Latency of each register's active edge, midway between early and late, without the macros.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
set latencies [::clock_arrival::latencies [lsort -unique $macro_names]]
say ""
say [format "%-12s %-6s %9s %9s %9s %9s %9s" clock corner registers "min ns" "mean ns" "max ns" "skew ns"]
foreach clock [lsort [dict keys $latencies]] {
  set pins [dict get $latencies $clock]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    if {![llength $times]} {
      lappend failures "$clock has no register latency at $corner"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean_of($clock,$corner) $mean
    say [format "%-12s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$high <= 0.0} {
      lappend failures "$clock reaches its registers with no tree"
    }
  }
}
foreach clock {clk s_axi_aclk} {
  if {![dict exists $latencies $clock]} {
    lappend failures "no register latency for $clock"
  }
}

proc latency_of {clock pin corner} {
  set name [sta::get_full_name $pin]
  if {![dict exists $::latency_by_name $clock $name $corner]} {
    return ""
  }
  return [expr {[dict get $::latency_by_name $clock $name $corner] * 1e9}]
}
set latency_by_name {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set latency_by_name $clock [sta::get_full_name $pin] $corners
  }
}

# SRAM CLOCKS
# Registers around a macro are the flops its outputs feed and the flops that reach its inputs
# through at most eight gates.
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc registers_around {macro} {
  set found {}
  set seen {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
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
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend frontier [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

say ""
say [format "%-28s %-6s %8s %8s %9s %9s %9s %8s" macro corner "clk ns" "slew ns" "regs" "first ns" "mean ns" "advance"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    lappend failures "[$inst getName] has no clock"
    continue
  }
  set around {}
  foreach name [registers_around $inst] {
    lappend around [sta::find_pin "$name/CLK"]
  }
  foreach corner {slow fast} {
    set macro_time ""
    set slew 0.0
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk $corner]} {
        continue
      }
      set time [expr {[dict get $times clk $corner] * 1e9}]
      set macro_time [expr {$macro_time eq "" ? $time : max($macro_time, $time)}]
      if {$corner eq "slow"} {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    set times {}
    foreach pin $around {
      set time [latency_of clk $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {$macro_time eq "" || ![llength $times]} {
      lappend failures "[$inst getName] has no clk arrival or no registers around it at $corner"
      continue
    }
    set first [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set advance [expr {$first - $macro_time}]
    say [format "%-28s %-6s %8.3f %8.3f %9d %9.3f %9.3f %8.3f" [$inst getName] $corner $macro_time \
      [expr {$corner eq "slow" ? $slew : 0.0}] [llength $times] $first $mean $advance]
    if {$corner eq "slow"} {
      if {$advance < $advance_limit} {
        lappend failures [format "%s is clocked %.3f ns ahead of its registers, under %.1f ns" [$inst getName] $advance $advance_limit]
      }
      if {$slew > $macro_slew_limit} {
        lappend failures [format "%s clock slew %.3f ns is over %.1f ns" [$inst getName] $slew $macro_slew_limit]
      }
    }
  }
}

# PORT REGISTERS
# Registers reached from a data input, or reaching an output, through at most eight gates.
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
say ""
say [format "%-12s %-6s %9s %9s %11s %9s" clock corner registers "mean ns" "worst off" "bar ns"]
foreach clock {clk s_axi_aclk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max($port_share * $period, $port_least)}]
  foreach corner {slow fast} {
    if {![info exists mean_of($clock,$corner)]} {
      continue
    }
    set worst 0.0
    set worst_name ""
    set count 0
    foreach name [dict keys $port_registers] {
      set time [latency_of $clock [sta::find_pin "$name/CLK"] $corner]
      if {$time eq ""} {
        continue
      }
      incr count
      set off [expr {abs($time - $mean_of($clock,$corner))}]
      if {$off > $worst} {
        set worst $off
        set worst_name $name
      }
    }
    say [format "%-12s %-6s %9d %9.3f %11.3f %9.3f  %s" $clock $corner $count $mean_of($clock,$corner) $worst $bar $worst_name]
    if {$worst > $bar} {
      lappend failures [format "%s port register %s is %.3f ns from the mean at %s" $clock $worst_name $worst $corner]
    }
  }
}

# VERDICT
say ""
foreach failure $failures {
  say "FAIL $failure"
}
if {[llength $failures]} {
  say "CLOCKS FAIL"
  close $out
  exit 1
}
say "CLOCKS PASS"
close $out
