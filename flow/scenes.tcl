# Repair covers the shift mode too, where the reset synchronizers are bypassed
# and clk is timed against pclk.  Its scan_en is left free here, because the
# timer gives a net under case analysis no slew, and the enable's buffer tree
# would otherwise never be repaired.
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
unset_case_analysis [get_ports scan_en]
set slow_libs [concat $kit_slow_libs $kit_macro_libs]
set fast_libs [concat $kit_fast_libs $kit_macro_libs]
define_scene ss -mode func -liberty $slow_libs
define_scene ff -mode func -liberty $fast_libs
define_scene shift_ss -mode shift -liberty $slow_libs
define_scene shift_ff -mode shift -liberty $fast_libs
