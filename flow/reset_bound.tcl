source $::env(KIT)/kit.tcl
set corner $::env(CORNER)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set libs [dict get [list ss $kit_slow_libs ff $kit_fast_libs] $corner]
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $kit_set_rc
read_spef $::env(SPEF)

# In func the assertion reaches the ready and valid gates only through the
# synchronizers' clear-to-output arcs, which the timer leaves out unless this
# is set.  It is set in this session alone, so that placement and repair keep
# the timing graph that sign-off reads.
set ::sta_preset_clear_arcs_enabled 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}

# each gate with the reset port that bounds it
set gates {
  u_core_req0_ready_gate rst_n
  u_core_req1_ready_gate rst_n
  u_core_ret0_valid_gate rst_n
  u_core_ret1_valid_gate rst_n
  u_l2_req_valid_gate rst_n
  u_l2_wb_valid_gate rst_n
  u_l2_rfl_ready_gate rst_n
  u_apb_pready_gate presetn
}
set clear_pins {}
foreach pin [all_registers -async_pins] {
  lappend clear_pins [get_full_name $pin]
}

set report [open $::env(REPORT) a]
dict for {gate port} $gates {
  set paths [find_timing_paths -path_delay max -from [get_ports $port] -to [get_pins $gate.u_cell/Y]]
  if {![llength $paths]} {
    puts $report [format "%-6s %-8s %-24s none" $corner $port $gate]
    continue
  }
  set path [lindex $paths 0]
  set clear -
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name in $clear_pins} {
      set clear $name
    }
  }
  puts $report [format "%-6s %-8s %-24s %8.1f %8.1f %8.1f %s" $corner $port $gate \
    [get_property $path arrival] [get_property $path required] [get_property $path slack] $clear]
}
close $report

# whole paths
set outputs [get_pins [lmap gate [dict keys $gates] {string cat $gate .u_cell/Y}]]
report_checks -path_delay max -from [get_ports {rst_n presetn}] -to $outputs -group_path_count 8 \
  -endpoint_path_count 1 -fields {input_pins fanout cap slew} -digits 1 > $::env(PATHS)
