# Probe of the hold gap at one macro's input pins, outside the flow: the
# routed block timed at FF alone, with the fast libraries only, on one given
# extraction, with the functional constraints read after it (as the ECO's
# hold repair and the sign-off's FF session both order them).  For each
# input pin matched by PINS it writes the hold slack, the data arrival, the
# clock arrival at the macro's clock pin and the hold requirement, and the
# whole worst path with every stage.  Nothing is written to the database.
#   DB     routed database (7_route.odb)
#   SPEF   the extraction to read: the layout's own or sign-off's FF.spef
#   PINS   pin pattern, e.g. u_data_w1_q0.u_macro/addr_in[*]
#   TAG    prefix of the files written: TAG.pins (one line a pin) and TAG.paths
#   PATHS  optional, 0: no TAG.paths
# KIT and SDC as for the flow's stages.
source $::env(KIT)/kit.tcl
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }
foreach lib [concat $kit_fast_libs $kit_macro_libs] { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
source $kit_set_rc
if {![file readable $::env(SPEF)]} {
  puts "probe_hold_gap: no extraction at $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set tag $::env(TAG)

set pins [get_pins $::env(PINS)]
if {[llength $pins] == 0} {
  puts "probe_hold_gap: no pin matches $::env(PINS)"
  exit 1
}
set out [open $tag.pins w]
puts $out "pin slack_ps data_arrival_ps launch_clock_ps clock_arrival_ps required_ps startpoint"
foreach pin $pins {
  set paths [find_timing_paths -path_delay min -to $pin]
  if {[llength $paths] == 0} {
    puts "probe_hold_gap: no hold path to [get_full_name $pin]"
    exit 1
  }
  set path [lindex $paths 0]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  set clock_arrival [get_property [lindex $clock_pin 0] arrival_min_rise]
  set start [get_property $path startpoint]
  set launch_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_clock == 1"]
  if {[llength $launch_pin] == 1} {
    set launch_clock [format %.2f [get_property $launch_pin arrival_min_rise]]
  } else {
    set launch_clock port
  }
  puts $out [format "%s %.2f %.2f %s %.2f %.2f %s" [get_full_name $pin] \
    [get_property $path slack] [get_property $path arrival] $launch_clock \
    $clock_arrival [get_property $path required] \
    [get_full_name [get_property $path startpoint]]]
}
close $out

if {[info exists ::env(PATHS)] && $::env(PATHS) eq "0"} {
  puts "probe_hold_gap: [llength $pins] pins written to $tag.pins"
  exit 0
}
set paths [open $tag.paths w]
close $paths
foreach pin $pins {
  report_checks -path_delay min -to $pin -format full_clock_expanded \
    -fields {capacitance slew input_pin net} -digits 2 >> $tag.paths
}
puts "probe_hold_gap: [llength $pins] pins written to $tag.pins"
