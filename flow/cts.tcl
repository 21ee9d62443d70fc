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

# a buffer at every port that switches
buffer_ports -inputs -outputs
detailed_placement

# Repair rebuilds logic and can move a gate onto a port's net, which leaves the
# port without its buffer, so each net between a port and its lone buffer is
# kept as it is from here on.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr kept_port_nets
  }
}
puts "cts: $kept_port_nets port nets kept"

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

# Macro clock tree, two buffers for the SRAMs of each pin channel and row.
# Their clock pins lie at the far ends of the macros, near the die edges.
# A leaf buffer beside the pins is driven over the channel by a buffer at
# the channel's mouth on the middle band, where the register tree has nets
# of every level to feed it from.  A single buffer at either end gave slow
# edges at the pins or found only late tree nets near it.
set leaf_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_LEAF)]
set driver_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DRIVER)]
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
set drivers {}
dict for {channel pins} $channels {
  set xs {}
  set ys {}
  set edges {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set box [[$pin getInst] getBBox]
    lappend edges [expr {$y > $middle ? [$box yMin] : [$box yMax]}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set edge [expr {$y > $middle ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
  set leaf [odb::dbInst_create $block $leaf_master macro_clock_leaf_$channel]
  set leaf_net [odb::dbNet_create $block macro_clock_pins_$channel]
  set driver [odb::dbInst_create $block $driver_master macro_clock_driver_$channel]
  set driver_net [odb::dbNet_create $block macro_clock_channel_$channel]
  $leaf_net setSigType CLOCK
  $driver_net setSigType CLOCK
  [$driver findITerm Y] connect $driver_net
  [$leaf findITerm A] connect $driver_net
  [$leaf findITerm Y] connect $leaf_net
  foreach pin $pins {
    $pin connect $leaf_net
  }
  $leaf setLocation $x $y
  $driver setLocation $x $edge
  $leaf setPlacementStatus PLACED
  $driver setPlacementStatus PLACED
  dict set drivers $driver $leaf
}
detailed_placement
puts "cts: [llength $macro_pins] macro clock pins on [dict size $drivers] leaf buffers"

source [file join [file dirname [info script]] clock_arrival.tcl]

proc leaf_arrival {leaf corner} {
  set times {}
  foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend times [clk_arrival [get_pins [[$pin getInst] getName]/clk] $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# true for a net that only buffers join to the clock port, so that no
# clock gate stands between the port and the SRAMs
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# Each buffer is tried on the tree nets within reach whose latency, with
# the buffer's own delay, comes nearest the aim, and keeps the best.
set ::clock_tree_built 1
set aim [expr {[mean_clock_arrival clk ss] - $::env(MACRO_CLOCK_LEAD)}]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match macro_clock_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![ungated $net]} {
    continue
  }
  # nets of the pclk tree carry no clk edge
  if {[catch {clk_arrival [get_pins [[$driver getInst] getName]/Y] ss} arrival]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend tree_nets [list $net $x $y $arrival]
}
dict for {driver leaf} $drivers {
  lassign [$driver getLocation] driver_x driver_y
  set nearby {}
  foreach entry $tree_nets {
    lassign $entry net x y arrival
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $micron}]
    if {$distance < $::env(MACRO_CLOCK_REACH)} {
      lappend nearby [list $net $arrival $distance]
    }
  }
  set input [$driver findITerm A]
  set nearest [lindex [lsort -real -index 2 $nearby] 0]
  $input connect [lindex $nearest 0]
  estimate_parasitics -placement
  set delay [expr {[leaf_arrival $leaf ss] - [lindex $nearest 1]}]
  set ranked [lsort -real -index 1 [lmap entry $nearby {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] + $delay - $aim)}]
  }]]
  set best ""
  set best_error ""
  foreach entry [lrange $ranked 0 7] {
    $input disconnect
    $input connect [lindex $entry 0]
    estimate_parasitics -placement
    set error [expr {abs([leaf_arrival $leaf ss] - $aim)}]
    if {$best eq "" || $error < $best_error} {
      set best [lindex $entry 0]
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  puts [format "cts: %s on %s, %.1f ps from the aim at the slow corner" [$driver getName] [$best getName] $best_error]
}
set_dont_touch [get_cells macro_clock_*]
set_dont_touch [get_nets macro_clock_*]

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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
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
