# Functional mode of the 1150 MHz grade: clk at 869 ps. The grade keeps the
# released environment and port budgets, which it reads from the folder above;
# only the period and the bounds that equal one clk period differ.
set constraints_dir [file dirname [info script]]
set clk_period 869

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift off, so that every flop loads its functional input
set_case_analysis 0 [get_ports scan_en]
# synchronizers in use, so that resets reach the logic only through them
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir ../environment.sdc]

# interfaces, the same budgets in absolute terms as at 952 ps
set core_budget 380
set l2_budget 475
set apb_budget 5000
source [file join $constraints_dir ../core_ports.sdc]
source [file join $constraints_dir ../l2_ports.sdc]
source [file join $constraints_dir ../apb_ports.sdc]

# the chain ends keep the core ports' budget here, because the wires from the scan ports
# to the first and last flops of each chain are there in every mode
set scan_budget 380
source [file join $constraints_dir ../scan_ports.sdc]

# clk and pclk crossings
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or data held
# stable under a request/acknowledge handshake, so only the wire delay matters: it is
# bounded to one clk period, and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

source [file join $constraints_dir resets.sdc]
