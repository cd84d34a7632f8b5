# Wire capacitance of every signal and clock net, as the global route estimates it layer by layer
# and as extraction gives it, for fitting the per-layer figures of flow/setup.tcl.
# WIRE_DB is a database with global-route guides (5_1_grt.odb of a run whose ECO rounds passed the
# routed layout on unchanged), WIRE_SPEF the slow corner's extraction of that run's routed layout,
# WIRE_CSV the output: one column per layer holding the net's estimate with only that layer's
# capacitance set (at the platform's figure, unscaled), then the extracted capacitance.
foreach name {WIRE_DB WIRE_SPEF WIRE_CSV} {
  if {![info exists ::env($name)]} {
    error "grt_layer_fit: $name is not set"
  }
}
foreach name {WIRE_DB WIRE_SPEF} {
  if {![file exists $::env($name)]} {
    error "grt_layer_fit: $::env($name) not found"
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

# Platform figures (setRC.tcl) of every layer the estimate can use. The platform gives Metal1 a
# capacitance of nearly zero; its column uses Metal2's figure as a unit, so that it measures the
# Metal1 length (pin access) of each net.
set platform_rc {
  Metal1 8.54576E-03 1.69121E-04
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}

set nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || ($type ne "SIGNAL" && $type ne "CLOCK")} {
    continue
  }
  lappend nets [list [$net getName] [expr {$type eq "CLOCK" || [string match clknet* [$net getName]]}]]
}

proc wire_cap {name} {
  return [expr {1e15 * [[get_nets $name] wire_capacitance [sta::find_scene slow] max]}]
}

set columns {Metal1 Metal2 Metal3 Metal4 Metal5 none}
array set cap {}
foreach only $columns {
  foreach {layer resistance capacitance} $platform_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$layer eq $only ? $capacitance : 0.0}]
  }
  estimate_parasitics -global_routing
  foreach item $nets {
    set name [lindex $item 0]
    set cap($name,$only) [wire_cap $name]
  }
  puts "grt_layer_fit: estimate with $only only"
}

# EXTRACTED
read_spef -corner slow $::env(WIRE_SPEF)
set out [open $::env(WIRE_CSV) w]
puts $out "net,clock,[join $columns ,],extracted_ff"
foreach item $nets {
  lassign $item name clock
  set row [list $name $clock]
  foreach only $columns {
    lappend row [format %.4f $cap($name,$only)]
  }
  lappend row [format %.4f [wire_cap $name]]
  puts $out [join $row ,]
}
close $out
puts "grt_layer_fit: [llength $nets] nets written to $::env(WIRE_CSV)"
