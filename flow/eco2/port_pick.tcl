# Port references of one corner alone, as sign-off picks them for its own
# session of that corner, read back from the constraints as written.
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set libs [dict get [list ss $kit_slow_libs ff $kit_fast_libs] $corner]
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
source $kit_set_rc
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/port_pick_$corner.spef
read_spef $layout_dir/port_pick_$corner.spef
read_sdc $::env(MODE_SDC)

write_sdc $layout_dir/port_pick_$corner.sdc
set input [open $layout_dir/port_pick_$corner.sdc]
set text [read $input]
close $input
set references {}
foreach clock {clk pclk} {
  set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  set found [regexp -all -inline -- $pattern $text]
  set pins [lsort -unique [lmap {match pin} $found {set pin}]]
  if {[llength $pins] != 1} {
    error "port pick: $clock has [llength $pins] reference pins in the written constraints"
  }
  dict set references $clock [lindex $pins 0]
  puts "port pick: $corner $clock [lindex $pins 0]"
}
set output [open $::env(REPORT) w]
puts $output $references
close $output
file delete $layout_dir/port_pick_$corner.spef
