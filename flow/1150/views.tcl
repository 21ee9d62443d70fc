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
  # The parasitics come ahead of the constraints, so that the reference
  # registers of the port budgets are chosen on extracted clock arrivals as
  # in sign-off, and again after them, because loads count only from the
  # next read.
  source $kit_set_rc
  read_spef $layout_dir/7_route.spef
  read_sdc $::env(SDC)
  read_spef $layout_dir/7_route.spef

  # constraints, abstract and parasitics
  write_sdc $views_dir/$top.sdc
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [[ord::get_db_block] findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  file copy -force $layout_dir/7_route.spef $views_dir/$top.spef

  # netlists with and without the physical-only cells
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views_dir/$top.v
  write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
} else {
  # A timing model counts the driving cell of its clock port into every
  # arc, so the constraints are read from a copy without set_driving_cell.
  # One corner is loaded a session, or the fast view takes slow
  # clock-to-output times.
  # The grade's files source the released ones from the folder above, so
  # both folders are copied, in the same arrangement.
  set grade_dir [file dirname $::env(SDC)]
  set constraints_copy $views_dir/constraints_$view/[file tail $grade_dir]
  file mkdir $constraints_copy
  foreach path [concat [glob [file dirname $grade_dir]/*.sdc] [glob $grade_dir/*.sdc]] {
    set input [open $path]
    set text [read $input]
    close $input
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    if {[file dirname $path] eq $grade_dir} {
      set output [open $constraints_copy/[file tail $path] w]
    } else {
      set output [open [file dirname $constraints_copy]/[file tail $path] w]
    }
    puts -nonewline $output $text
    close $output
  }

  # parasitics around the constraints, as for the abstract
  source $kit_set_rc
  read_spef $layout_dir/7_route.spef
  read_sdc $constraints_copy/[file tail $::env(SDC)]
  read_spef $layout_dir/7_route.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${top}_$view -cell_name $top $views_dir/${top}_$view.lib

  # The port budgets count from a register near the mean clock arrival,
  # early for hold and late for setup, and the model's arcs from the clock
  # pins, so those arrivals go beside the model.
  set arrivals [open $views_dir/${top}_${view}_clocks.txt w]
  puts $arrivals "clock early_ps late_ps register"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    puts $arrivals [format "%s %.2f %.2f %s" $name [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  close $arrivals

  # worst slack at each port group, with the drivers back on all but the
  # clocks, for a read-back of the model
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  foreach {group patterns} {core {core_*} l2 {l2_*} apb {apb_*} scan {scan_in* scan_out*}} {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] 0]
        if {$path ne ""} {
          puts "ports $view ${group}_${direction}s $check [format %.1f [get_property $path slack]]"
        }
      }
    }
  }
}
