source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_fast_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/6_cts.odb
set ::clock_tree_built 1

source [file join [file dirname [info script]] scenes.tcl]
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [info commands layout_hook]]} {
  layout_hook route
}

# global route
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route {*}$congestion -verbose -congestion_report_file $layout_dir/7_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the global routes, then the routes of what moved
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $layout_dir/7_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $layout_dir/7_1_groute.odb

# detailed route
if {[llength [info commands layout_hook]]} {
  layout_hook detailed_route
}
detailed_route \
  -output_drc $layout_dir/7_2_droute_drc.rpt \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

# The technology LEF of the kit has no antenna rules, so this check finds
# nothing and no diodes are inserted.
check_antennas -report_file $layout_dir/7_antennas.rpt
if {[llength [info commands layout_hook]]} {
  layout_hook routed
}
write_db $layout_dir/7_2_droute.odb

# timing on extracted wires, for the repair that follows
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/7_2_droute.spef
read_spef $layout_dir/7_2_droute.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
