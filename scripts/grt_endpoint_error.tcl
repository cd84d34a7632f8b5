# Setup slack of every endpoint at slow in the functional mode, as the global route's fitted
# estimate gives it and as the extraction of the routed layout gives it, for the spread of the
# estimate's error by path (runs/route_gate.rst). WIRE_DB is a database with global-route guides
# (5_1_grt.odb), WIRE_SPEF the slow corner's extraction of its routed layout, WIRE_CSV the output.
foreach name {WIRE_DB WIRE_SPEF WIRE_CSV} {
  if {![info exists ::env($name)]} {
    error "grt_endpoint_error: $name is not set"
  }
}
foreach name {WIRE_DB WIRE_SPEF} {
  if {![file exists $::env($name)]} {
    error "grt_endpoint_error: $::env($name) not found"
  }
}
set input_db [file tail $::env(WIRE_DB)]
set ::env(OUT_DIR) [file dirname $::env(WIRE_DB)]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 4
set_propagated_clock [all_clocks]
# Settings of flow/route.tcl.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50 -allow_congestion
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
set endpoints {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack < 2.0} {
    lappend endpoints [list $pin $slack]
  }
}
read_spef -corner slow $::env(WIRE_SPEF)
set out [open $::env(WIRE_CSV) w]
puts $out "endpoint,estimate_ns,extracted_ns"
foreach item $endpoints {
  lassign $item pin estimate
  puts $out [format "%s,%.4f,%.4f" [get_full_name $pin] $estimate [get_property $pin slack_max]]
}
close $out
puts "grt_endpoint_error: [llength $endpoints] endpoints with an estimated slack under 2 ns written to $::env(WIRE_CSV)"
