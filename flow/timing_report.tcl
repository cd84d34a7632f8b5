proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] "."]
  if {[llength $parts] < 2} {
    return top
  }
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] "."] {}]
  }
  return [regsub -all {\[[0-9]+\]} [lindex $parts 0] {}]
}

# Failing endpoints grouped by the unit that holds them
proc setup_by_unit {out label} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  puts $out [format "%s, setup at slow: WNS %.3f ns  TNS %.1f ns" $label $wns $tns]
  puts [format "timing: %s setup slow WNS %.3f ns TNS %.1f ns" $label $wns $tns]

  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set unit [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![info exists worst($unit)]} {
      set worst($unit) $slack
      set example($unit) $path
      set failing($unit) 0
      set total($unit) 0.0
    }
    incr failing($unit)
    set total($unit) [expr {$total($unit) + $slack}]
  }
  puts $out [format "  %-24s %8s %9s %9s  %s" unit "WNS ns" "TNS ns" endpoints "worst path"]
  foreach unit [lsort [array names worst]] {
    set path $example($unit)
    puts $out [format "  %-24s %8.3f %9.1f %9d  %s -> %s" $unit $worst($unit) $total($unit) $failing($unit) \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts [format "timing: %s %-24s WNS %.3f TNS %.1f endpoints %d" $label $unit $worst($unit) $total($unit) \
      $failing($unit)]
  }
  puts $out ""
}

# The flow times with scan_en and test_mode free, which also times the test-mode reset bypass and
# the scan enable as functional paths. The functional mode holds both at 0, as sign-off does.
proc timing_report {file} {
  set out [open $file w]
  setup_by_unit $out "flow constraints"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  setup_by_unit $out "functional mode"
  close $out

  foreach group {clk s_axi_aclk} {
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 4 \
      -fields {slew cap fanout} -digits 3 >> $file
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $file
  report_design_area >> $file
}
