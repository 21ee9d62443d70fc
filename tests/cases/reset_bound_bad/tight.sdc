# the gates' bound cut to 10 ps, which no routed path can meet
set_max_delay 10 -ignore_clock_latency -probe -from [get_ports rst_n] \
    -to [get_pins {u_core_req*_ready_gate.u_cell/Y u_core_ret*_valid_gate.u_cell/Y u_l2_*_gate.u_cell/Y}]
set_max_delay 10 -ignore_clock_latency -probe -from [get_ports presetn] -to [get_pins u_apb_pready_gate.u_cell/Y]
