# Probe of the grade's routing stage, outside the flow: setup on one clock-tree
# database from placement estimates and again after a global route with the
# flow's layers and adjustments, with the supply shapes changed first where
# asked.  Nothing is written back to the database.
#   DB        the clock-tree database (6_cts.odb)
#   TAG       prefix of the files written to the working folder
#   KEEP      optional: a list of supply shapes (flow/1150/probe_supply_shapes.tcl);
#             every VDD or VSS shape of DB not in it is removed
#   ADD_TIES  optional, 1: the row-end ties of flow/1150/row_end_ties.tcl are added
# KIT, SDC and SHIFT_SDC as for the flow's stages.  Writes TAG.place.ends and
# TAG.grt.ends (each endpoint's worst setup slack in ps, and its start point)
# and the three worst paths of each as TAG.place.paths and TAG.grt.paths.
set flow_dir [file join [file dirname [file normalize [info script]]] ..]
source $::env(KIT)/kit.tcl
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }
foreach lib [concat $kit_slow_libs $kit_fast_libs $kit_macro_libs] { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
source [file join $flow_dir scenes.tcl]
source $kit_set_rc
set tag $::env(TAG)

proc shape_key {net box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    set layer [$via getName]
  } else {
    set layer [[$box getTechLayer] getName]
  }
  return "$net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if {[info exists ::env(KEEP)] && $::env(KEEP) ne ""} {
  set keep [dict create]
  set input [open $::env(KEEP)]
  while {[gets $input line] >= 0} { dict set keep $line 1 }
  close $input
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![dict exists $keep [shape_key $net $box]]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "probe: removed $removed supply shapes"
}
if {[info exists ::env(ADD_TIES)] && $::env(ADD_TIES) eq "1"} {
  source [file join $flow_dir 1150 row_end_ties.tcl]
}

proc write_ends {file} {
  set output [open $file w]
  foreach path [find_timing_paths -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint] {
    puts $output "[get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]"
  }
  close $output
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_ends $tag.place.ends
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $tag.place.paths

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $tag.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
write_ends $tag.grt.ends
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $tag.grt.paths
