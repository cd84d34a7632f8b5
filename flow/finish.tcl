set input_db 5_5_hold.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(BACKEND_THREADS)
set block [ord::get_db_block]
set design [$block getName]

# FILL
# Plain fill cells only: the kit's decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $out_dir/6_final.odb
file copy -force $out_dir/6_final.odb $out_dir/final.odb

# NETLIST AND DEF
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# The keep-out's routing obstructions stay in the database for sign-off, but would stream as
# metal, so the DEF for the GDS leaves them out.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def

# GDS
# KLayout reads the DEF with the LEFs listed relative to the DEF's folder, replaces each cell by
# its GDS and writes the merged stream. The SRAMs' empty bit-cell placeholders are allowed.
set objects $out_dir/objects
file mkdir $objects
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds [list $platform/gds/sg13g2_stdcell.gds]
foreach name $macro_names {
  lappend lefs $sram/lef/$name.lef
  lappend gds $sram/gds/$name.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt \
  --output $objects/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $out_dir \
  --map-files $platform/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$out_dir/6_final.def \
  -rd in_files=[join $gds " "] \
  -rd seal_file= \
  -rd out_file=$out_dir/final.gds \
  -rd tech_file=$objects/klayout.lyt \
  -rd layer_map=$platform/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $out_dir/final.odb and $out_dir/final.gds"
