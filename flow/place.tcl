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
