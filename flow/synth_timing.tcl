source [file join $::env(KIT) kit.tcl]

foreach library [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design pagosa_l1d

# a reset's assertion reaches the logic through the synchronizers' asynchronous clear,
# so those arcs are timed
set ::sta_preset_clear_arcs_enabled 1
read_sdc $::env(SDC)

# stage ends, found by name so that a renamed register stops the report
proc stage_objects {kind patterns} {
    set found [get_$kind -quiet $patterns]
    if {![llength $found]} {
        error "synth_timing: no $kind match $patterns"
    }
    return $found
}
set way_enables [stage_objects pins {u_stage_a.data_enable*/D u_stage_a.tag_enable*/D u_stage_a.m_enable*/D}]
set operands [stage_objects cells {u_queue.a_base* u_queue.a_offset*}]
set tag_macros [stage_objects cells {u_tag_w*.u_macro}]
set way_select [stage_objects pins {u_tag_lookup.w_quarter_data*/D u_tag_lookup.w_way_hit*/D}]
set reset_gates [stage_objects pins {u_*ready_gate.u_cell/Y u_*valid_gate.u_cell/Y}]

sta::redirect_file_begin $::env(REPORT)
puts "slow corner, ideal clocks, no wire load"
check_setup -verbose
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

puts "stage A: address add, halt read and compare to the way-enable flops"
report_checks -path_delay max -from $operands -to $way_enables -fields {fanout cap} -digits 1
puts "stage A: every path to the way-enable flops"
report_checks -path_delay max -to $way_enables -fields {fanout cap} -digits 1

puts "stage T: tag macro, compare and way select"
report_checks -path_delay max -from $tag_macros -to $way_select -fields {fanout cap} -digits 1

puts "reset gates: assertion from the reset ports to each gate's output"
report_checks -path_delay max -from [get_ports {rst_n presetn}] -to $reset_gates -endpoint_path_count 1 -group_path_count 8 -format end -digits 1
report_checks -path_delay max -from [get_ports {rst_n presetn}] -to $reset_gates -fields {fanout cap} -digits 1
sta::redirect_file_end
