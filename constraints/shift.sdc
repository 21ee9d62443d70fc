set constraints_dir [file dirname [info script]]

# clocks
# both clocks come from the tester at the shift rate and in phase, so they are timed together:
# the chain that holds the pclk flops crosses into clk through a lockup latch
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every flop loads from its scan input
set_case_analysis 1 [get_ports scan_en]
# synchronizers bypassed, so that the tester drives the resets directly
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_dir environment.sdc]

# interfaces
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir l2_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]

# scan ports
set scan_clock [at_mean_arrival clk]
set_input_delay {*}$scan_clock -max 5000 [get_ports scan_in]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in]
set_output_delay {*}$scan_clock -max 5000 [get_ports scan_out]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out]

source [file join $constraints_dir resets.sdc]
