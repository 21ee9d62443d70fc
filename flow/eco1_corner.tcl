# One corner and one mode alone, on the ECO's extraction, with the
# constraints read after it, as sign-off times a corner.
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set libs [dict get [list ss $kit_slow_libs ff $kit_fast_libs] $corner]
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/7_route.odb
set ::clock_tree_built 1
source $kit_set_rc
read_spef $layout_dir/7_route.spef
read_sdc $::env(MODE_SDC)
set report [open $::env(REPORT) a]
puts $report [format "%-6s %-5s setup %7.2f hold %7.2f" $corner $mode [worst_slack -max] [worst_slack -min]]
close $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 > $layout_dir/7_route_${corner}_${mode}_hold.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 > $layout_dir/7_route_${corner}_${mode}_setup.rpt
