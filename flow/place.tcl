source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/3_pdn.odb
read_sdc $::env(SDC)
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [info commands layout_hook]]} {
  layout_hook place
}

# Stage A stays in the west strip: the address units, the halt array and the
# macro enable and address flops, with the logic between them.  The enable
# flops would otherwise follow their macros across the die and stretch the
# one-cycle lookup; the wires to the macros then get cycle M.  The write data
# registers are left out, because they belong under the quarter groups.  Where
# the macro enables are formed in M (ECO 2), the drain and pipe-read flops end
# stage A instead.
source $layout_dir/floorplan.plan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stage_a_flops [get_cells -quiet {u_stage_a.*}]
set stage_a_ends [get_pins -quiet {u_stage_a.data_enable*/D u_stage_a.tag_enable*/D u_stage_a.drain_taken*/D u_stage_a.pipe_select*/D}]
set stage_a_insts {}
foreach cell [concat $stage_a_flops [get_fanin -to $stage_a_ends -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![regexp {quarter_write_data|refill_quarter_data|tag_write_data} [$inst getName]]} {
    dict set stage_a_insts $inst 1
  }
}
set west_region [odb::dbRegion_create $block west_strip]
odb::dbBox_create $west_region \
  [expr {round([lindex $core_area 0] * $micron)}] [expr {round([lindex $core_area 1] * $micron)}] \
  [expr {round(([lindex $strips 0] - $macro_halo) * $micron)}] [expr {round([lindex $core_area 3] * $micron)}]
$west_region setRegionType INCLUSIVE
set west_group [odb::dbGroup_create $west_region stage_a]
foreach inst [dict keys $stage_a_insts] {
  $west_group addInst $inst
}
puts "place: [dict size $stage_a_insts] stage A cells held in the west strip"

# The macros block M1 to M4, so wires from the west strip climb to M6 at the
# strip's east edge to cross a macro row. A keepout of that many microns beside
# each row leaves room for the vias (STRIP_EDGE_KEEPOUT, 0 for none). It is
# soft, because the row-end cells there are fixed.
set keepout [expr {round($::env(STRIP_EDGE_KEEPOUT) * $micron)}]
if {$keepout > 0} {
  set halo [expr {round($macro_halo * $micron)}]
  set edge [expr {round([lindex $strips 0] * $micron)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && abs([$box xMin] - $halo - $edge) <= $halo} {
      set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo - $keepout}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
      $blockage setSoft
      puts "place: keepout beside [$inst getName]"
    }
  }
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_db $layout_dir/4_1_global.odb

# scan chains by location
source [file dirname [info script]]/scan_stitch.tcl
write_db $layout_dir/4_2_stitched.odb
write_def $layout_dir/4_2_stitched.def

# electrical repair, scan_en tree included
estimate_parasitics -placement
repair_design
report_design_area

# legal placement
detailed_placement
check_placement -verbose
write_db $layout_dir/4_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
