set core_clock [at_mean_arrival clk]

# requests
set core_inputs [get_ports {core_req*_valid core_req*_id core_req*_op core_req*_size core_req*_signed core_req*_base core_req*_offset core_req*_wdata}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget [get_ports core_req*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports core_req*_ready]

# load returns
set_output_delay {*}$core_clock -max $core_budget [get_ports core_ret*]
set_output_delay {*}$core_clock -min 0 [get_ports core_ret*]
