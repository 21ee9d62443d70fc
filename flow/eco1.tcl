source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
source [file join [file dirname [info script]] eco_place.tcl]

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A port reaches the logic through its input buffer, so the patch's loads go
# on the buffer's output, as the other loads of the port do.
proc eco_target_net {block target} {
  lassign $target kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: $target has no net"
  }
  return $net
}

# new nets and cells
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
set added_names {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set added_names $name 1
  foreach connection $connections {
    lassign $connection pin target
    set net [eco_target_net $block $target]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# register inputs moved to the new cones
set swept {}
foreach move $eco_registers {
  lassign $move name pin target
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [eco_target_net $block $target]
  $iterm connect $net
  dict set touched [$net getName] 1
  dict set touched [$old_net getName] 1
  lappend swept [$old_net getName]
}

# dead logic: cells whose every load is gone, back to the first shared net
proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set removed {}
while {[llength $swept]} {
  set net [$block findNet [lindex $swept 0]]
  set swept [lrange $swept 1 end]
  if {$net eq "NULL" || [eco_loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [lindex $drivers 0]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|fakeram)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      dict set touched [$input_net getName] 1
      lappend swept [$input_net getName]
    }
  }
  lappend removed [list [$inst getName] $master]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Placement: each new cell goes to the mean of the cells it connects to, the
# new ones included, then to the nearest free run of sites.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
foreach inst $added {
  dict set position [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $position [$neighbour getName]]} {
          set place [dict get $position [$neighbour getName]]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [eco_center $neighbour]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

# each new cell to the nearest free run of sites
eco_room_index $block $added_names
set fill_removed {}
set displacement {}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set fill_removed [concat $fill_removed [eco_room_place $block $inst [expr {$x - $width / 2}] [expr {$y - $height / 2}]]]
  lassign [eco_center $inst] placed_x placed_y
  dict set displacement [$inst getName] [list $x $y [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
}

# only the new cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routes of every net whose pins changed are redone
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_connect
global_route -end_incremental -congestion_report_file $layout_dir/7_1_patch_congestion.rpt
detailed_route \
  -output_drc $layout_dir/7_1_patch_drc.rpt \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $layout_dir/7_1_patch.odb

set report [open $layout_dir/7_1_patch.rpt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "fill_removed [llength $fill_removed]"
puts $report "nets_rerouted $rerouted"
foreach inst $added {
  set box [$inst getBBox]
  lassign [dict get $displacement [$inst getName]] x y moved
  puts $report "added [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] target $x $y moved $moved"
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $fill_removed] fill cells taken, $rerouted nets rerouted"
