# Every rebuffer cell whose only load is another rebuffer cell, removed. The repair strings such
# cells in series on the branch of a critical net that it isolates, one more with each pass, until
# that branch is as late as the critical one (runs/place_chains.rst). Returns the count.
proc remove_rebuffer_chains {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isOutputSignal]} {
            lappend sinks [$sink getInst]
          }
        }
      }
    }
    if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
      lappend links [$inst getName]
    }
  }
  # remove_buffers with no argument would strip every buffer, the clock trees too.
  if {[llength $links] > 0} {
    remove_buffers {*}$links
  }
  return [llength $links]
}
