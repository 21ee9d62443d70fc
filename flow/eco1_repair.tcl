# Repair of ECO 1 on the routed database, one corner alone, as sign-off times
# a corner: slews and loads at SS (REPAIR=design), hold at FF (REPAIR=hold).
# The libraries of that corner alone are read, and the constraints after the
# extraction, so that the port references are picked on extracted wires.
source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
set stage $::env(STAGE)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
source [file join [file dirname [info script]] eco_place.tcl]

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
set repair $::env(REPAIR)
set libs [dict get [list design $kit_slow_libs hold $kit_fast_libs] $repair]
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)

extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $layout_dir/$stage.spef
read_spef $layout_dir/$stage.spef
read_sdc $::env(MODE_SDC)
if {[info exists ::env(FREE_PORTS)] && $::env(FREE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(FREE_PORTS)]
}

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Rounds of repair, routing and extraction, since the router moves clock
# wires beside new cells after repair has timed them.  The hold target is the
# ECO's goal plus the gap measured between this timer and sign-off.
proc eco_missed {} {
  if {$::repair eq "design"} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  return [expr {[worst_slack -min] < $::env(HOLD_TARGET)}]
}
proc eco_state {} {
  return [format "hold %.2f, setup %.2f, %d slew and %d load misses" [worst_slack -min] [worst_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
puts "eco: start, [eco_state] at $repair's corner on the extracted routes"
set added_total 0
for {set round 1} {$round <= 5 && [eco_missed]} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  eco_room_index $block
  global_route -start_incremental

  # cells in place keep their size: repair may only add buffers
  set_dont_touch [get_cells *]
  if {$repair eq "design"} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_TARGET) -hold_missed_only -hold_beyond 0.5 -skip_cell_moves
  }
  unset_dont_touch [get_cells *]

  # new cells take the nearest free sites, resized ones must keep their width
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
      continue
    }
    set old_master [[ord::get_db] findMaster [dict get $masters $name]]
    if {[$old_master getWidth] != [[$inst getMaster] getWidth]} {
      lappend resized [list $inst [$old_master getWidth]]
    }
  }
  foreach entry $resized {
    eco_room_widen $block {*}$entry
  }
  foreach inst $added {
    set box [$inst getBBox]
    eco_room_place $block $inst [$box xMin] [$box yMin]
  }
  incr added_total [llength $added]
  puts "eco: round $round, [llength $added] cells added, [llength $resized] resized to a new width"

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
  global_route -end_incremental -congestion_report_file $layout_dir/${stage}_congestion.rpt
  detailed_route \
    -output_drc $layout_dir/${stage}_drc.rpt \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $layout_dir/$stage.spef
  read_spef $layout_dir/$stage.spef
  puts "eco: round $round, [eco_state] on the extracted routes"
}
if {[eco_missed]} {
  puts "eco: short of the target after the last round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $layout_dir/$stage.odb
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 2 > $layout_dir/${stage}_hold.rpt
sta::redirect_file_begin $layout_dir/${stage}_slack.rpt
puts "cells_added $added_total"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
sta::redirect_file_end
