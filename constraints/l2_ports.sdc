set l2_clock [at_mean_arrival clk]

# commands, write-back data and refill data
set l2_inputs [get_ports {l2_req_ready l2_wb_ready l2_rfl_valid l2_rfl_data l2_rfl_id}]
set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr l2_req_id l2_wb_valid l2_wb_data l2_rfl_ready}]
set_input_delay {*}$l2_clock -max $l2_budget $l2_inputs
set_input_delay {*}$l2_clock -min 0 $l2_inputs
set_output_delay {*}$l2_clock -max $l2_budget $l2_outputs
set_output_delay {*}$l2_clock -min 0 $l2_outputs
