source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set libs [dict create ss $kit_slow_libs tt $kit_typical_libs ff $kit_fast_libs]
foreach lib [concat [dict get $libs $corner] $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit_set_rc
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the SRAMs' clock lead on the registers of clk
source [file join [file dirname [info script]] clock_arrival.tcl]
set registers [mean_clock_arrival clk]
set macros [macro_clock_arrival]
set report [open $::env(REPORT) a]
puts $report [format "%s %.1f %.1f %.1f" $corner $registers $macros [expr {$registers - $macros}]]
close $report
