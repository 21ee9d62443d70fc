source [file join $::env(KIT) kit.tcl]

foreach library [concat $kit_slow_libs $kit_macro_libs] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design pagosa_l1d
read_sdc $::env(SDC)

sta::redirect_file_begin $::env(REPORT)
puts "slow corner, ideal clocks, no wire load"
check_setup -verbose
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
sta::redirect_file_end
