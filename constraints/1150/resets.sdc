# asynchronous resets of the 1150 MHz grade, bounded to its clk period (clk_period, set by the mode file)
# rst_n and presetn are asserted asynchronously and released through the reset
# synchronizers, so they have no input delay. Their wires are bounded to one clk
# period, and removal is left to the synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# reset gates on ready and valid
# Each ready and valid output is ANDed with its domain's synchronized reset, so that no transfer
# completes at the edge where the logic behind it enters reset. The assertion reaches the gate through
# the synchronizer's asynchronous clear, or its bypass in shift mode, with no clock at the start, so it
# is bounded to one clk period at the gate's output. -probe lets the clocked paths through the gate
# run on to the port, where they keep the port's budget.
set clk_reset_gates [get_pins {u_core_req*_ready_gate.u_cell/Y u_core_ret*_valid_gate.u_cell/Y u_l2_*_gate.u_cell/Y}]
set_max_delay $clk_period -ignore_clock_latency -probe -from [get_ports rst_n] -to $clk_reset_gates
set_max_delay $clk_period -ignore_clock_latency -probe -from [get_ports presetn] -to [get_pins u_apb_pready_gate.u_cell/Y]

# The port's output delay counts from a clock edge, which the assertion does not have, so beyond
# the gate's output the reset is not timed against it.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {core_req*_ready core_ret*_valid l2_req_valid l2_wb_valid l2_rfl_ready}]
set_false_path -setup -from [get_ports presetn] -to [get_ports apb_pready]
