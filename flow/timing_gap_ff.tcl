# Diagnosis beside timing_gap.tcl: the routed block timed at FF alone, as
# sign-off times one corner a session, with sign-off's extraction
# (SIGNOFF_SPEF) read ahead of the functional constraints, so that the port
# budgets' reference register is picked at FF on extracted wires.
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/7_route.odb
set ::clock_tree_built 1
source $kit_set_rc
set signoff_spef $::env(SIGNOFF_SPEF)
if {![file readable $signoff_spef]} {
  puts "timing_gap: no sign-off extraction at $signoff_spef"
  exit 1
}
read_spef $signoff_spef
read_sdc $::env(SDC)
puts [format "timing_gap: %-10s %-9s hold %7.2f setup %7.2f" ff_alone ff [worst_slack -min] [worst_slack -max]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2
