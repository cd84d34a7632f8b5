# Stages run from other make files may leave the thread count unset; six is the flow's default.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name $macro_names {
  read_liberty -corner slow $sram/lib/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${name}_fast_1p32V_m55C.lib
}

# LAYOUT VIEWS
if {![info exists input_netlist]} {
  read_db $out_dir/$input_db
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach name $macro_names {
    read_lef $sram/lef/$name.lef
  }
  read_verilog $input_netlist
  link_design oolong_qp
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {![info exists input_netlist]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
# Routed nets extract at about 1.5 times the global route's layer figures and 1.3 times the
# placement estimate (runs/wire_calibration.rst), so every stage estimates with those factors and
# repairs against wires close to the extracted ones. A factor for each layer, fitted to every net
# (scripts/wire_layer_fit.py), estimates short nets closer, but global-route repair against it left
# routed layouts 0.26 to 0.33 ns short after extraction, so that the first ECO round repaired and
# routed the whole layout again (runs fit-1 and gslew, runs/route_gate.rst). The single factor's
# pessimism on short nets is the margin that keeps the ECO rounds from routing again.
foreach {layer resistance capacitance} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.5}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.3}]
