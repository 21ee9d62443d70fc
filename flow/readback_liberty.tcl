source $::env(KIT)/kit.tcl
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set constraints_dir $::env(CONSTRAINTS_DIR)

set libs [dict create ss $kit_slow_libs tt $kit_typical_libs ff $kit_fast_libs]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_liberty $views_dir/${top}_$corner.lib
read_verilog $::env(WRAPPER)
link_design ${top}_wrapper

# Clocks at the block's pins, propagated through the model, and the same
# clocks at the outside registers. The port budgets count from the block's
# reference register, whose arrival the model's arcs hold, so the outside
# clocks arrive as that register does, early and late.
dict set periods clk 952
dict set periods pclk 10000
set arrivals [open $views_dir/${top}_${corner}_clocks.txt]
gets $arrivals
while {[gets $arrivals line] >= 0} {
  lassign $line clock early late
  create_clock -name ${clock}_pin -period [dict get $periods $clock] [get_ports $clock]
  set_propagated_clock [get_clocks ${clock}_pin]
  create_clock -name $clock -period [dict get $periods $clock]
  set_clock_latency -source -early $early [get_clocks $clock]
  set_clock_latency -source -late $late [get_clocks $clock]
}
close $arrivals
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The model's delay arcs are nominal and leave on-chip variation to the top,
# while its checks already hold it.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl
set core_budget 380
set l2_budget 475
set apb_budget 5000
set scan_budget 380
foreach interface {core l2 apb scan} {
  source [file join $constraints_dir ${interface}_ports.sdc]
}

# crossings and resets, as in the block
set_max_delay 952 -ignore_clock_latency -from [get_clocks {clk clk_pin}] -to [get_clocks {pclk pclk_pin}]
set_max_delay 952 -ignore_clock_latency -from [get_clocks {pclk pclk_pin}] -to [get_clocks {clk clk_pin}]
set_false_path -hold -from [get_clocks {clk clk_pin}] -to [get_clocks {pclk pclk_pin}]
set_false_path -hold -from [get_clocks {pclk pclk_pin}] -to [get_clocks {clk clk_pin}]
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# worst slack of each port group
set report [open $::env(REPORT) a]
set untimed {}
foreach {group patterns} {core {core_*} l2 {l2_*} apb {apb_*} scan {scan_in* scan_out*}} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set slack [format %.1f [get_property $path slack]]
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
      } else {
        set slack none
        set start -
        set end -
      }
      puts $report "$corner ${group}_${direction}s $check $slack $start $end"
      if {$slack eq "none"} {
        lappend untimed ${group}_${direction}s/$check
      }
    }
    report_checks $side $ports -path_delay min_max -fields {slew cap input_pins}
  }
}
close $report
if {[llength $untimed]} {
  error "readback: no path at $untimed"
}
