# Routing of the changed nets in the clock and hold ECOs: a detailed route, then diodes and a
# further route where a rerouted net breaks the antenna rule, at most four rounds.
#
# The diodes' incremental global route marks a guide congested wherever the gcells around it were
# already full, and the detailed router then refuses every guide (DRT-0352), which stopped run
# r11-3's clock ECO after one diode. Each marked guide is written again unmarked, after its place is
# logged: the detailed router works round the crowding, and what it cannot mend stands as a
# marker in the stage's DRC report, which the stage counts, and in sign-off's routing check.
proc unmark_congested_guides {label} {
  set nets 0
  set guides 0
  foreach net [[ord::get_db_block] getNets] {
    set kept {}
    set marked 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide isCongested]} {
        incr marked
        if {$guides < 20} {
          puts [format "%s: congested guide on %s, %s, (%.1f %.1f) to (%.1f %.1f) um" $label [$net getName] \
            [[$guide getLayer] getName] [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
            [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
        }
        incr guides
      }
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {$marked == 0} {
      continue
    }
    incr nets
    $net clearGuides
    foreach guide $kept {
      lassign $guide layer via_layer x0 y0 x1 y1 jumper to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
    }
  }
  puts "$label: $guides congested guides on $nets nets written again unmarked"
  return $guides
}

# Returns the nets left over the antenna ratio; the detailed router's markers go to DRC_REPORT.
proc route_changed_nets {label drc_report antenna_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set rounds 0
  set left [check_antennas -report_file $antenna_report]
  while {$left > 0 && $rounds < 4} {
    incr rounds
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_connect
    unmark_congested_guides $label
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set left [check_antennas -report_file $antenna_report]
  }
  return $left
}
