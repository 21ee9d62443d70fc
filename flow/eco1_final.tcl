# Routed ECO database, its netlist and parasitics, and timing in both modes
# at both corners, read as the 1.0 ECO stage reads them.
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_fast_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $kit_set_rc

check_placement -verbose
write_db $layout_dir/7_route.odb
write_def $layout_dir/7_route.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $layout_dir/7_route.v

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/7_route.spef
read_spef $layout_dir/7_route.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $layout_dir/7_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $layout_dir/7_route_hold.rpt
sta::redirect_file_begin $layout_dir/7_route_slack.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
sta::redirect_file_end
