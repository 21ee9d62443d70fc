# Scan shift of the 1150 MHz grade: both clocks at the shift rate, as released.
# Only the reset bounds, one functional clk period, differ from the released file.
set constraints_dir [file dirname [info script]]
set clk_period 869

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

source [file join $constraints_dir ../environment.sdc]

# interfaces
set core_budget 380
set l2_budget 475
set apb_budget 5000
set scan_budget 380
source [file join $constraints_dir ../core_ports.sdc]
source [file join $constraints_dir ../l2_ports.sdc]
source [file join $constraints_dir ../apb_ports.sdc]
source [file join $constraints_dir ../scan_ports.sdc]

source [file join $constraints_dir resets.sdc]
