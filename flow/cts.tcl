source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# slow corner for setup, fast for hold
define_corners ss ff
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
  read_liberty -corner ff $lib
}
read_db $layout_dir/5_resize.odb
read_sdc $::env(SDC)
source $kit_set_rc
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [info commands layout_hook]]} {
  layout_hook cts
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them far from the registers, so their clock pins are taken off clk
# here and hung on the finished register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# register trees of clk and pclk
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
if {[llength [info commands layout_hook]]} {
  layout_hook cts_built
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock tree: one leaf buffer for the SRAMs of each pin channel and
# row, fed by one root buffer from a net of the register tree.
set leaf_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_LEAF)]
set root_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_ROOT)]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channels {}
foreach row {north south} {
  set placed {}
  foreach pin $macro_pins {
    lassign [$pin getAvgXY] found x y
    if {($y > $middle) == ($row eq "north")} {
      lappend placed [list $x $pin]
    }
  }
  set last ""
  foreach entry [lsort -real -index 0 $placed] {
    lassign $entry x pin
    if {$last eq "" || $x - $last > $::env(MACRO_CLOCK_CHANNEL) * $micron} {
      set channel [dict size $channels]
    }
    dict lappend channels $channel $pin
    set last $x
  }
}
set root [odb::dbInst_create $block $root_master macro_clock_root]
set root_net [odb::dbNet_create $block macro_clock_root]
[$root findITerm Y] connect $root_net
$root_net setSigType CLOCK
set leaf_xs {}
set leaf_ys {}
set leaf_index 0
dict for {channel pins} $channels {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set leaf [odb::dbInst_create $block $leaf_master macro_clock_leaf_$leaf_index]
  set leaf_net [odb::dbNet_create $block macro_clock_leaf_$leaf_index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm Y] connect $leaf_net
  foreach pin $pins {
    $pin connect $leaf_net
  }
  $leaf setLocation [expr {round($x)}] [expr {round($y)}]
  $leaf setPlacementStatus PLACED
  lappend leaf_xs $x
  lappend leaf_ys $y
  incr leaf_index
}
set root_x [expr {[tcl::mathop::+ {*}$leaf_xs] / [llength $leaf_xs]}]
set root_y [expr {[tcl::mathop::+ {*}$leaf_ys] / [llength $leaf_ys]}]
$root setLocation [expr {round($root_x)}] [expr {round($root_y)}]
$root setPlacementStatus PLACED
detailed_placement
puts "cts: [llength $macro_pins] macro clock pins on $leaf_index leaf buffers"

source [file join [file dirname [info script]] clock_arrival.tcl]

# The macro clock leads the registers by MACRO_CLOCK_LEAD at the slow
# corner.  The root is tried on tree nets near it, whose latencies step by
# a buffer, and the one that comes closest is kept.
set ::clock_tree_built 1
set lead $::env(MACRO_CLOCK_LEAD)
set register_mean [mean_clock_arrival clk ss]
set root_input [$root findITerm A]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match macro_clock_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / $micron}]
  if {$distance < $::env(MACRO_CLOCK_REACH)} {
    set pin [get_pins [[$driver getInst] getName]/Y]
    lappend candidates [list $net [clk_arrival $pin ss]]
  }
}
$root_input connect [lindex $candidates 0 0]
estimate_parasitics -placement
set subtree [expr {[macro_clock_arrival ss] - [lindex $candidates 0 1]}]
set aim [expr {$register_mean - $lead - $subtree}]
set ranked [lsort -real -index 1 [lmap candidate $candidates {
  list [lindex $candidate 0] [expr {abs([lindex $candidate 1] - $aim)}]
}]]
set best ""
set best_error ""
foreach candidate [lrange $ranked 0 7] {
  $root_input disconnect
  $root_input connect [lindex $candidate 0]
  estimate_parasitics -placement
  set error [expr {abs($register_mean - [macro_clock_arrival ss] - $lead)}]
  if {$best eq "" || $error < $best_error} {
    set best [lindex $candidate 0]
    set best_error $error
  }
}
$root_input disconnect
$root_input connect $best
puts [format "cts: macro clock root on %s, %.1f ps from the lead at the slow corner" [$best getName] $best_error]
set_dont_touch [get_cells {macro_clock_root macro_clock_leaf_*}]
set_dont_touch [get_nets {macro_clock_root macro_clock_leaf_*}]

# constraints again, port budgets now against the built tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
write_db $layout_dir/6_1_tree.odb

# timing repair behind the tree: setup at the slow corner, hold at all
if {[llength [info commands layout_hook]]} {
  layout_hook cts_repair
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $layout_dir/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $layout_dir/6_cts_hold.rpt
if {[llength [info commands layout_hook]]} {
  layout_hook cts_done
}
write_db $layout_dir/6_cts.odb
