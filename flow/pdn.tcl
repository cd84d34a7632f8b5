set input_db 2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The widths and pitches are derived for the drop budget in the power-grid run record. TopMetal1
# straps are the block's supply pins; the top level feeds them where its TopMetal2 crosses.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 runs parallel to the rails, so every strap sits midway between two rails. A strap over a
# rail of the other net would block every via stack on that rail.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 60.48 -spacing 28.24 -offset 17.01

# One pair of TopMetal1 straps is centred in the AXI channel, because rows there would otherwise
# lie between two straps of one net and stay unconnected.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set c_row_x1 0.0
foreach inst [$block getInsts] {
  if {[regexp {u_c[0-9]\.} [$inst getName]]} {
    set c_row_x1 [expr {max($c_row_x1, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set axi_channel_middle [expr {($c_row_x1 + $core_x1) / 2.0}]
set top_pitch 100.32
set top_offset [expr {fmod($axi_channel_middle - 15.12 - $core_x0, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $top_pitch -spacing 26.24 -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' VDD!, VDDARRAY! and VSS! run north-south on Metal4. Denser Metal5 straps cross them
# and join the TopMetal1 straps above.
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.24 -spacing 13.12 -offset 7.56
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $report_dir/2_pdn_failed_vias.rpt


# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/2_pdn.odb
