# asynchronous resets
# rst_n and presetn are asserted asynchronously and released through the reset
# synchronizers, so they have no input delay. Their wires are bounded to one clk
# period, and removal is left to the synchronizers.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# reset gates on ready and valid
# each ready and valid output is ANDed with its domain's synchronized reset, so that no
# transfer completes at the edge where the logic behind it enters reset. The reset reaches
# these ports through the synchronizer's asynchronous clear, and through its bypass in shift
# mode, with no clock at the start, so the path is bounded to one clk period.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {core_req*_ready core_ret*_valid l2_req_valid l2_wb_valid l2_rfl_ready}]
set_max_delay 952 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
