# Hold slack of every end at FF alone, as the ECO's hold repair reads it: the
# fast libraries alone, this timer's extraction, then the constraints.
source $::env(KIT)/kit.tcl

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $kit_set_rc
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(REPORT).spef
read_spef $::env(REPORT).spef
read_sdc $::env(MODE_SDC)
puts [format "ends: worst hold %.2f at FF" [worst_slack -min]]
report_checks -path_delay min -group_path_count 8000 -endpoint_path_count 1 -format end -digits 3 > $::env(REPORT)
