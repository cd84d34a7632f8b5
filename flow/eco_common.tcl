# Shared by the ECO's repair and routing stages.

# EXTRACTION
# OpenRCX with the kit's pattern rules and the technology LEF's resistance per cut; setRC.tcl
# gives the cuts 2 ohm for estimates, the LEF 22 (Cont), 20 (Via1 to Via4), 4 (TopVia1) and
# 2.2 (TopVia2).
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc extract {spef} {
  global platform cut_ohms
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  # Sign-off's SPEF states its capacitance in units of 1.12 pF at the slow corner and 0.88 pF at
  # the fast one, 12% either side of OpenRCX's figure; the same units here keep the ECO's slack
  # equal to sign-off's at both corners.
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $spef > $copy
    read_spef -corner $corner $copy
  }
}
define_process_corner -ext_model_index 0 X

proc report_slack {label} {
  # Setup and recovery in the functional mode; hold with scan_en free, so that shift paths count.
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set line [format "%-22s setup slow %7.3f ns TNS %9.3f ns, hold slow %7.3f ns, hold fast %7.3f ns, slew pins %d, cap pins %d" \
    $label $setup $tns $hold_slow $hold_fast $slew $cap]
  puts "eco: $line"
  puts $::summary $line
  flush $::summary
}

# INCREMENTAL ROUTING
# The stages that route a few changed nets around the routed wires (clock and hold ECO) give the
# global router the route stage's layers and capacity adjustments. Run r11-3's clock ECO routed its
# changed nets without them and ended congested (GRT-0115); the antenna repair after it then wrote
# congested guides and the detailed router stopped (DRT-0352). With them, and with only the new
# cells legalized (below), the same edits on that database ended without congestion
# (runs/r11_route.rst).
proc incremental_route_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}

# Legalizes only cells that are new or resized since `names` was taken: every other placed cell is
# locked for the detailed placer, so that no routed cell moves and its nets keep their wires.
# Returns the number of cells that were locked.
proc legalize_new_cells {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $names [$inst getName]] \
        && [dict get $names [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# SRAM INPUT SLEW
# Every SRAM input pin is held to 90% of 0.5952 ns at the slow corner, the last input slew of the
# macros' timing tables and the limit of most of their pins. Returns each signal and clock input pin
# of a macro with its worst slew over the corners (the slow one's), the largest first.
set macro_slew_edge 0.5952
proc macro_input_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend slews [list $name [get_property [sta::find_pin $name] slew_max]]
    }
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# LATER CLOCKS FOR SETUP MISSES
# The rule by which flow/clock_eco.tcl clocks later a register that ends a setup miss, or comes
# within skew_margin of one, at the slow corner in the functional mode: a chain of small buffers of
# about skew_stage each, enough for its miss and 0.1 ns more, at most five, and only where the paths
# that start at the register have the chain's delay and 1 ns more to spare. Returns a dict from each
# such endpoint's instance (or pin, where it is not a register) to {kind slack from_slack stages},
# kind being "register" or "other", and stages 0 where the rule leaves the clock as it is.
set skew_stage 0.12
set skew_margin 0.05
proc setup_skew_plan {} {
  global skew_stage skew_margin
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_en]
  # The endpoints first: a later find_timing_paths frees the path objects of an earlier one.
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -slack_max $skew_margin -sort_by_slack] {
    set pin_name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    # The database escapes the brackets in register names; timing names do not.
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]]
    if {$inst eq "NULL" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      if {![dict exists $ends $pin_name]} {
        dict set ends $pin_name [list other $slack]
      }
    } elseif {![dict exists $ends [$inst getName]]} {
      dict set ends [$inst getName] [list register $slack]
    }
  }
  set plan [dict create]
  dict for {name end} $ends {
    lassign $end kind slack
    if {$kind ne "register"} {
      dict set plan $name [list other $slack 0.0 0]
      continue
    }
    set stages [expr {int(ceil((-$slack + 0.1) / $skew_stage))}]
    set after [find_timing_paths -from [get_cells $name] -path_delay max -corner slow -sort_by_slack]
    set from_slack [expr {[llength $after] ? [get_property [lindex $after 0] slack] : 1e3}]
    if {$stages > 5 || $from_slack < $stages * $skew_stage + 1.0} {
      set stages 0
    }
    dict set plan $name [list register $slack $from_slack $stages]
  }
  unset_case_analysis [get_ports scan_en]
  return $plan
}
