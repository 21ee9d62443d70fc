# Repair stage of the 1150 MHz grade on the extracted routes: the released
# stage (flow/eco.tcl), whose rounds here end only once both hold reaches the
# target and setup is met.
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
read_db $layout_dir/7_2_droute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scenes.tcl]
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)
read_spef $layout_dir/7_2_droute.spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router moves clock wires beside the new cells after repair has timed
# them, which made capture clocks up to 15 ps later on run hb8-final2, so
# repair, routing and extraction run in rounds until the routed hold
# reaches the target.  Sign-off read hold up to 3.2 ps worse than this
# timer at FF on the ends of that run under 8 ps, hence 4 ps.
# The grade's rounds also go on while the routed setup is negative: on run
# grade-a6 the first round left -0.09 ps, which the released rounds, ending
# on hold alone, kept.  A round after the first repairs setup with a margin
# of 3 ps, so that the next extraction does not take back what it gained.
set hold_target 4
set setup_margin_later 3

# One round: the edit, then only the new and resized cells are legalized
# (every other placed cell is locked, so that the routes of the untouched
# nets stay as they are), routing of what changed, and extraction.
proc eco_round {round edit} {
  global block layout_dir min_layer max_layer kit_rcx_rules
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  uplevel #0 $edit

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $layout_dir/7_3_eco_congestion.rpt

  detailed_route \
    -output_drc $layout_dir/7_route_drc.rpt \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $layout_dir/7_route.spef
  read_spef $layout_dir/7_route.spef
  puts [format "eco: round %s, hold %.2f, setup %.2f on the extracted routes" $round [worst_slack -min] [worst_slack -max]]
}

remove_fillers
for {set round 1} {$round <= 4} {incr round} {
  set setup_margin [expr {$round == 1 ? 0 : $setup_margin_later}]
  eco_round $round {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  if {[worst_slack -min] >= $hold_target && [worst_slack -max] >= 0} {
    break
  }
}

# Macro input pins.  Sign-off read hold at FF up to 7.0 ps below this timer
# at the address pins of one data macro (u_data_w1_q0, addr_in[3] to [5], in
# run grade-a6 against its whole sign-off grade-so2, make grade-gap), where
# the flops' gap stayed under 4.2 ps, so the target above covers the flops
# and not those pins.  A macro input whose hold slack here lies under the
# target and that gap gets a buffer of its own in front of the pin: on the
# branch that needs the delay, not on a trunk (the one such pin of grade-a6
# had 586 ps of setup slack at SS).  At most two such rounds.
set macro_gap 7
set macro_bound [expr {$hold_target + $macro_gap}]
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend macro_inputs $pin
    }
  }
}
set macro_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  set weak [dict create]
  foreach path [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $macro_bound] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $weak $name] || $slack < [dict get $weak $name]} {
      dict set weak $name $slack
    }
  }
  puts "eco: macro round $round, [dict size $weak] macro inputs under [format %.1f $macro_bound] ps of hold"
  if {[dict size $weak] == 0} {
    break
  }
  eco_round "macro $round" {
    dict for {name slack} $weak {
      puts [format "eco: buffer in front of %s, hold %.2f ps" $name $slack]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name macro_hold_$macro_buffers -net_name macro_hold_net_$macro_buffers
      incr macro_buffers
    }
  }
}

# filler and decap in every gap of the rows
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
