# Hold buffers on setup-critical paths: for the worst setup path to each end
# under a slack bound at SS, the hold buffers on it and their delay.
source $::env(KIT)/kit.tcl

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

set bound $::env(SLACK_BOUND)
set report [open $::env(REPORT) w]
puts $report "slack_ps hold_buffers hold_delay_ps start end"
set paths 0
set carrying 0
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $bound] {
  set buffers 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[regexp {^hold\d+/Y$} $name] && $previous ne ""} {
      incr buffers
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  incr paths
  if {$buffers} {
    incr carrying
  }
  puts $report [format "%.1f %d %.1f %s %s" [get_property $path slack] $buffers $delay \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "trunk_holds: $carrying of $paths paths under $bound ps carry hold buffers"
