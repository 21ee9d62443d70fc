# A clock buffer switches every cycle, and at a row end 3 to 4 um from the
# nearest VDD stack of its rail it draws that current along the 18 nm
# rails: run grade-a0 read 22.8 mV there against 21.0 mV.  Such buffers are
# moved to where the nearest stack is at most 2.5 um away, the other cells
# stay locked, and the nets of the moved buffers are routed again, ahead of
# the repair on the extracted routes.
set block [ord::get_db_block]
set layout_dir $::env(LAYOUT_DIR)
set dbu [$block getDbUnitsPerMicron]
set far [expr {round(2.5 * $dbu)}]
set m2 [[ord::get_db_tech] findLayer M2]
set rails {}
set stacks {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
        dict lappend stacks $y [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
      lappend rails [list $y [$box xMin] [$box xMax]]
    }
  }
}

# stretches of each VDD rail farther than that from its stacks, from a row end
set zones {}
foreach rail $rails {
  lassign $rail y x1 x2
  set xs {}
  if {[dict exists $stacks $y]} {
    foreach x [dict get $stacks $y] {
      if {$x >= $x1 && $x <= $x2} {
        lappend xs $x
      }
    }
  }
  if {![llength $xs]} {
    continue
  }
  set first [tcl::mathfunc::min {*}$xs]
  set last [tcl::mathfunc::max {*}$xs]
  if {$first - $x1 > $far} {
    lappend zones [list $y $x1 [expr {$first - $far}] west]
  }
  if {$x2 - $last > $far} {
    lappend zones [list $y [expr {$last + $far}] $x2 east]
  }
}

# clock buffers whose VDD rail has such a stretch under them
set moved {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
      || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone y x_from x_to side
    if {($y == [$box yMin] || $y == [$box yMax]) && [$box xMax] > $x_from && [$box xMin] < $x_to} {
      if {$side eq "west"} {
        set x $x_to
      } else {
        set x [expr {$x_from - [$box getDX]}]
      }
      lappend moved [list $inst $x [$box yMin]]
      break
    }
  }
}
puts "route: [llength $moved] clock buffers on rail stretches far from a VDD stack"

if {[llength $moved]} {
  set old_places {}
  foreach entry $moved {
    lassign $entry inst x y
    dict set old_places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach entry $moved {
    lassign $entry inst x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach entry $moved {
    set inst [lindex $entry 0]
    lassign [dict get $old_places [$inst getName]] old_x old_y
    lassign [$inst getLocation] new_x new_y
    puts [format "route: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
      [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/7_2_droute_ir_congestion.rpt
  detailed_route \
    -output_drc $layout_dir/7_2_droute_ir_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
}
