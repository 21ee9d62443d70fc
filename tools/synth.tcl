set top pagosa_l1d
set out $::env(SYNTH_OUT)
source [file join $::env(KIT) kit.tcl]

set_thread_count 8

# libraries
# LVT is read first, so it gives the flops and the clock buffers; the macros come last
# because the first library sets the units
read_liberty {*}$kit_slow_libs
read_liberty {*}$kit_macro_libs
read_lef -tech {*}$kit_tech_lef
read_lef -library {*}$kit_cell_lefs {*}$kit_macro_lefs

# cells kept out
# the layout swaps every flop for SDFH, so DFFHQN is the only plain flop left to map to;
# flops stay LVT like the clock tree, and the smallest sizes are barred as in the kit's own
# flow, because their pins crowd the tracks
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFLQN* SDF* *DFF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# buffer trees on signals that load many register data pins, such as the halt fill bus,
# so that the timing of the netlist counts them
set_layout_estimate -figures {pin_trees 16}

# registers as written
# sign-off follows the RTL register by register, so none is joined, dropped or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# each halt bank keeps its border and its path in the cell names, so that the layout can place it as a block
set_keep_hierarchy -in_place halt_bank
read_slang -top $top -G HALT_BITS=$::env(HALT_BITS) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# kit cells of the RTL stay as written: the clock gates, also those that are always enabled,
# and the reset bypass and reset gates, whose pins the constraints name
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*" *]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}

synthesize -effort medium -stages [file join $out stages]

write_netlist -flat -paths [file join $out $top.v]
report_results > [file join $out results.rpt]
report_cell_usage > [file join $out cell_usage.rpt]
report_design_area > [file join $out area.rpt]
report_estimate > [file join $out estimate.rpt]
report_checks -path_count 20 -digits 1 > [file join $out checks.rpt]
