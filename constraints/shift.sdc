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

# functional inputs of the scan flops
# With scan_en held at 1 a scan flop's next state is its SI pin (SDFH: SE ? SI : D), so
# nothing that arrives at its D pin is captured in this mode, and the kit's hold checks on
# D carry no condition on SE. Hold is cut at those pins, where the pclk flops of the
# crossings meet clk flops whose tree arrives 200 ps later. Setup keeps the shift period as
# its bound, and every SI pin and the flops without scan keep both checks.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]

source [file join $constraints_dir environment.sdc]

# interfaces
set core_budget 380
set l2_budget 475
set apb_budget 5000
set scan_budget 380
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir l2_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]
source [file join $constraints_dir scan_ports.sdc]

# the tester drives the resets at the shift rate
set reset_bound 10000
source [file join $constraints_dir resets.sdc]
