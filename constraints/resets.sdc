# asynchronous resets
# rst_n and presetn are asserted asynchronously and released through the reset
# synchronizers, so they have no input delay. Their wires are bounded to one clk
# period, and removal is left to the synchronizers.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# reset gate on ready and valid
# each ready and valid output is ANDed with the synchronized rst_n, so that no transfer
# completes at the edge where the clk logic enters reset. The path from rst_n through the
# synchronizer's asynchronous clear to these ports is bounded to one clk period.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {core_req*_ready core_ret*_valid l2_req_valid l2_wb_valid l2_rfl_ready}]
