# Hold repair at FF after the repair stage, with each corner's port budgets
# counted from the register that flow/eco2/port_pick.tcl found for it: at SS
# sign-off's own pick, at FF the register of flow/eco2/port_reference.tcl.
# The repair stage reads the constraints before the parasitics, with every
# corner loaded, so it counts the budgets from a register that sign-off does
# not use (u_refill.line_data[112] in the block, 437 ps late at SS).
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
source [file join [file dirname [info script]] .. eco_place.tcl]

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_fast_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# both modes at each corner, scan_en left free in shift as in the repair stage
foreach corner {ss ff} {
  set input [open $layout_dir/port_references_$corner.txt]
  set ::env(PORT_REFERENCES) [string trim [read $input]]
  close $input
  read_sdc -mode func_$corner $layout_dir/func_fixed_reference.sdc
  read_sdc -mode shift_$corner $layout_dir/shift_fixed_reference.sdc
  set_mode shift_$corner
  unset_case_analysis [get_ports scan_en]
}
set slow_libs [concat $kit_slow_libs $kit_macro_libs]
set fast_libs [concat $kit_fast_libs $kit_macro_libs]
define_scene ss -mode func_ss -liberty $slow_libs
define_scene ff -mode func_ff -liberty $fast_libs
define_scene shift_ss -mode shift_ss -liberty $slow_libs
define_scene shift_ff -mode shift_ff -liberty $fast_libs
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/7_4_port_hold.spef
read_spef $layout_dir/7_4_port_hold.spef

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc eco_state {} {
  return [format "hold %.2f, setup %.2f" [worst_slack -min] [worst_slack -max]]
}

# Rounds of repair, routing and extraction.  Cells in place keep their size
# and place, new buffers take the nearest free run of fill, and setup keeps
# 5 ps in hand, since routing the new cells moves it by a few ps.
set hold_target $::env(HOLD_TARGET)
set setup_margin 5
puts "eco: start, [eco_state] on the extracted routes"
set added_total 0
for {set round 1} {$round <= 5 && [worst_slack -min] < $hold_target} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  eco_room_index $block
  global_route -start_incremental

  set_dont_touch [get_cells *]
  repair_timing -hold -hold_margin $hold_target -setup_margin $setup_margin -hold_missed_only -hold_beyond 0.5 \
    -skip_cell_moves
  unset_dont_touch [get_cells *]

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach inst $added {
    set box [$inst getBBox]
    eco_room_place $block $inst [$box xMin] [$box yMin]
  }
  incr added_total [llength $added]
  puts "eco: round $round, [llength $added] cells added"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $layout_dir/7_4_port_hold_congestion.rpt
  detailed_route \
    -output_drc $layout_dir/7_route_drc.rpt \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $layout_dir/7_4_port_hold.spef
  read_spef $layout_dir/7_4_port_hold.spef
  puts "eco: round $round, [eco_state] on the extracted routes"
}
if {[worst_slack -min] < $hold_target} {
  puts "eco: short of the target after the last round"
}
file delete $layout_dir/7_4_port_hold.spef

# routed layout, netlist and parasitics
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $layout_dir/7_route.odb
write_def $layout_dir/7_route.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $layout_dir/7_route.v

# timing on extracted wires in both modes, at both corners
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/7_route.spef
read_spef $layout_dir/7_route.spef
puts "eco: $added_total cells added"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $layout_dir/7_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $layout_dir/7_route_hold.rpt
sta::redirect_file_begin $layout_dir/7_route_slack.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
sta::redirect_file_end
