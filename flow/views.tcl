source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set view $::env(VIEW)
file mkdir $views_dir

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set libs [dict create ss $kit_slow_libs tt $kit_typical_libs ff $kit_fast_libs abstract $kit_slow_libs]
foreach lib [concat [dict get $libs $view] $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/7_route.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
  # the block's constraints, abstract, netlist and parasitics
  read_sdc $::env(SDC)
  source $kit_set_rc
  read_spef $layout_dir/7_route.spef
  write_sdc $views_dir/$top.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  file copy -force $layout_dir/7_route.v $views_dir/$top.v
  file copy -force $layout_dir/7_route.spef $views_dir/$top.spef
} else {
  # A timing model counts the driving cell of its clock port into every
  # arc, so the constraints are read from a copy without set_driving_cell.
  # One corner is loaded a session, or the fast view takes slow
  # clock-to-output times.
  set constraints_copy $views_dir/constraints_$view
  file mkdir $constraints_copy
  foreach path [glob [file dirname $::env(SDC)]/*.sdc] {
    set input [open $path]
    set text [read $input]
    close $input
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set output [open $constraints_copy/[file tail $path] w]
    puts -nonewline $output $text
    close $output
  }
  read_sdc $constraints_copy/[file tail $::env(SDC)]
  source $kit_set_rc
  read_spef $layout_dir/7_route.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib
}
