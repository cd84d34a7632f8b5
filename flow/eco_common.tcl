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
