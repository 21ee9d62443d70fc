# Diagnosis of the gap between the layout's timer and sign-off on the
# routed block: the worst hold and setup of each scene, timed four ways on
# the same database.
#   own        the layout's extraction, read as the ECO reads it
#   per_scene  the same file read once for each scene
#   signoff    sign-off's own extraction of the layout (SIGNOFF_SPEF)
#   sdc_after  that extraction, with the constraints read again after it,
#              so that the port references are chosen on extracted wires
# Nothing is written back to the database.
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_fast_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/7_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $kit_set_rc

set scenes {ss ff shift_ss shift_ff}
proc show {tag} {
  foreach scene $::scenes {
    puts [format "timing_gap: %-10s %-9s hold %7.2f setup %7.2f" $tag $scene \
      [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
  }
}

read_spef $layout_dir/7_route.spef
show own
foreach scene $scenes {
  read_spef -corner $scene $layout_dir/7_route.spef
}
show per_scene

# sign-off's own extraction of the same layout
set signoff_spef $::env(SIGNOFF_SPEF)
if {![file readable $signoff_spef]} {
  puts "timing_gap: no sign-off extraction at $signoff_spef"
  exit 1
}
foreach scene $scenes {
  read_spef -corner $scene $signoff_spef
}
show signoff

set_mode func
read_sdc -mode func $::env(SDC)
set_mode shift
read_sdc -mode shift $::env(SHIFT_SDC)
unset_case_analysis [get_ports scan_en]
show sdc_after
report_checks -path_delay min -scene ff -group_path_count 3 -format full_clock_expanded -digits 2
