# HAND-OFF VIEWS
# The views that chip integration takes from the routed block, read from final.odb.
#
# VIEW=common writes, into VIEWS_DIR:
#   oolong_qp.gds               the layout (a copy of final.gds)
#   oolong_qp.lef               the abstract: outline, pins, and every routing layer that the
#                               block uses obstructed over the whole block
#   oolong_qp.v                 the netlist without fill cells
#   oolong_qp_pg.v              the same with supply pins, for LVS at the top
#   oolong_qp_{slow,typ,fast}.spef  extraction by OpenRCX with the kit's rules; the slow and fast
#                               files state capacitance 12% above and below it, as the ECO stages
#                               do (flow/eco_common.tcl), which matches sign-off's extraction
#   func.sdc, case_func.sdc, shift.sdc  the constraints of both modes, and for the ECO revision
#                               its budgets (ECO_SDC), read after func.sdc
# VIEW=MODE_CORNER (MODE func or shift, CORNER slow, typ or fast) writes oolong_qp_MODE_CORNER.lib,
# the block's timing model in that mode at that corner, and oolong_qp_MODE_CORNER.sdc, the mode's
# constraints as OpenSTA holds them there. Each model is written in a session with
# only its own corner loaded, since with several corners loaded a model gets the delays of the
# first. The ports' driving cell is left out of the models, since write_timing_model would count
# it into every arc; the top gives its own drivers.

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set ::clock_tree_built 1

if {$view eq "common"} {
  set input_db final.odb
  source $::env(FLOW_DIR)/setup.tcl
  source $::env(FLOW_DIR)/eco_common.tcl
  set_thread_count $::env(BACKEND_THREADS)
  set block [ord::get_db_block]

  file copy -force $out_dir/final.gds $views_dir/oolong_qp.gds
  write_abstract_lef -bloat_occupied_layers $views_dir/oolong_qp.lef
  # The abstract obstructs every used layer over the whole outline. The keep-out in the south-west
  # corner has no cells and nothing below Metal5 (doc/plan.rst), and the top level places its
  # sensor macros there, so Metal1 to Metal4 are obstructed only around it.
  set keepout_property [odb::dbStringProperty_find $block keepout]
  if {$keepout_property eq "NULL"} {
    error "views: the database carries no keep-out from the floorplan stage"
  }
  lassign [$keepout_property getValue] - - keepout_x1 keepout_y1
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
  set height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
  set lef [open $views_dir/oolong_qp.lef]
  set text [read $lef]
  close $lef
  set out {}
  set layer {}
  set in_obs 0
  set split 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend out $line
      continue
    }
    if {$in_obs && [lsearch -exact {Metal1 Metal2 Metal3 Metal4} $layer] >= 0
        && [regexp {^\s*RECT\s+0\s+0\s} $line]} {
      incr split
      lappend out [format "     RECT  %g 0 %g %g ;" $keepout_x1 $width $height]
      lappend out [format "     RECT  0 %g %g %g ;" $keepout_y1 $keepout_x1 $height]
      continue
    }
    lappend out $line
  }
  if {$split != 4} {
    error "views: expected one whole-outline obstruction on each of Metal1 to Metal4, found $split"
  }
  set lef [open $views_dir/oolong_qp.lef w]
  puts $lef [join $out \n]
  close $lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/oolong_qp.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/oolong_qp_pg.v

  extract $views_dir/oolong_qp.spef
  file rename -force $views_dir/oolong_qp.spef $views_dir/oolong_qp_typ.spef

  foreach sdc {func.sdc case_func.sdc shift.sdc} {
    file copy -force $::env(FLOW_DIR)/../constraints/$sdc $views_dir/$sdc
  }
  if {[info exists ::env(ECO_SDC)]} {
    file copy -force $::env(ECO_SDC) $views_dir/[file tail $::env(ECO_SDC)]
  }
  puts "views: wrote the common views into $views_dir"
  exit
}

if {![regexp {^(func|shift)_(slow|typ|fast)$} $view -> mode corner]} {
  error "views: VIEW must be common or MODE_CORNER (func or shift, slow typ or fast), not '$view'"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set conditions [dict create \
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C} \
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C} \
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}]

set_thread_count $::env(BACKEND_THREADS)
read_liberty $platform/lib/sg13g2_stdcell_[dict get $conditions $corner stdcell].lib
foreach name $macro_names {
  read_liberty $sram/lib/${name}_[dict get $conditions $corner sram].lib
}
read_db $::env(OUT_DIR)/final.odb
# Wires first, so that the constraints' mean clock arrivals are taken on the extracted tree.
read_spef $views_dir/oolong_qp_$corner.spef

# The constraints of the mode, as sign-off reads them, without the ports' driving cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set sdc_files [dict get {func {case_func.sdc func.sdc} shift {shift.sdc}} $mode]
foreach sdc $sdc_files {
  read_sdc $::env(FLOW_DIR)/../constraints/$sdc
}
if {$mode eq "func" && [info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name oolong_qp_${mode}_${corner} -cell_name oolong_qp \
  $views_dir/oolong_qp_${mode}_${corner}.lib
puts "views: wrote $views_dir/oolong_qp_${mode}_${corner}.lib"

# The constraints as read, with the port delays resolved against this corner's clock tree, so that
# the top level can read them without the sign-off tool's procedures. The driving cell is left out,
# as in the model.
write_sdc -no_timestamp -digits 4 $views_dir/oolong_qp_${mode}_${corner}.sdc
puts "views: wrote $views_dir/oolong_qp_${mode}_${corner}.sdc"
