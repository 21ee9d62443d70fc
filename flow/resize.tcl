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
read_db $layout_dir/4_place.odb
read_sdc $::env(SDC)
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [info commands layout_hook]]} {
  layout_hook resize
}

# setup repair at the slow corner, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $layout_dir/5_resize_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $layout_dir/5_resize_hold.rpt
if {[llength [info commands layout_hook]]} {
  layout_hook resized
}
write_db $layout_dir/5_resize.odb
write_def $layout_dir/5_resize.def
write_verilog $layout_dir/5_resize.v
