# Setup slack at slow in the functional mode on a database with global-route guides, read with the
# single layer factor of 1.5 that the flow used up to run rel-2, with the fitted factors of
# flow/setup.tcl, and with a SPEF of the routed layout (runs/wire_calibration.rst).
# WIRE_DB is the database (5_1_grt.odb), WIRE_SPEF the slow corner's extraction of its routed layout.
foreach name {WIRE_DB WIRE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "grt_estimate_slack: $name is not set or not found"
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
proc slack_line {label} {
  puts [format "grt_estimate_slack: %-28s setup slow WNS %.3f ns TNS %.3f ns" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
}
estimate_parasitics -global_routing
slack_line "fitted factors (setup.tcl)"
foreach {layer resistance capacitance} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.5}]
}
estimate_parasitics -global_routing
slack_line "single factor 1.5"
read_spef -corner slow $::env(WIRE_SPEF)
slack_line "extracted"
