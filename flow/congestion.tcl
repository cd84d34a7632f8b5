set input_db 3_place.odb
source $::env(FLOW_DIR)/setup.tcl

# Crowding Metal2 slows detailed routing most on this kit, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The estimate is only read; the placed database stays as it is.
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/3_place_congestion.rpt
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/timing_report.tcl
timing_report $report_dir/3_place_grt_timing.txt
