set scan_clock [at_mean_arrival clk]

set_input_delay {*}$scan_clock -max $scan_budget [get_ports scan_in]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports scan_out]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out]
