# Wire capacitance of sampled nets as the global route estimates it and as extraction gives it.
# WIRE_DB is a database with global-route guides (5_1_grt.odb), WIRE_SPEF the slow corner's
# extraction of the routed layout, WIRE_CSV the output.
foreach name {WIRE_DB WIRE_SPEF WIRE_CSV} {
  if {![info exists ::env($name)]} {
    error "grt_wire_cap: $name is not set"
  }
}
foreach name {WIRE_DB WIRE_SPEF} {
  if {![file exists $::env($name)]} {
    error "grt_wire_cap: $::env($name) not found"
  }
}
set input_db [file tail $::env(WIRE_DB)]
set ::env(OUT_DIR) [file dirname $::env(WIRE_DB)]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
# Settings of flow/route.tcl.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

proc wire_cap {name} {
  return [expr {1e15 * [[get_nets $name] wire_capacitance [sta::find_scene slow] max]}]
}

# SAMPLE
# Every clock net and every 25th signal net.
set sample {}
set index 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || ($type ne "SIGNAL" && $type ne "CLOCK")} {
    continue
  }
  set clock [expr {$type eq "CLOCK" || [string match clknet* [$net getName]]}]
  incr index
  if {$clock || $index % 25 == 0} {
    lappend sample [list [$net getName] $clock [wire_cap [$net getName]]]
  }
}

# EXTRACTED
read_spef -corner slow $::env(WIRE_SPEF)
set out [open $::env(WIRE_CSV) w]
puts $out "net,clock,estimate_ff,extracted_ff"
foreach item $sample {
  lassign $item name clock estimate
  puts $out [format "%s,%d,%.4f,%.4f" $name $clock $estimate [wire_cap $name]]
}
close $out
puts "grt_wire_cap: [llength $sample] nets written to $::env(WIRE_CSV)"
