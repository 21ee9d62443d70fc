# Room for cells added to a routed, filled layout.  Every site of the rows is
# a real cell, fill or decap, so a new cell takes the free run of fill nearest
# to where it wants to be: only the fill cells under it are removed, nothing
# else moves, and the gaps that the removal leaves are filled again at the end.

proc eco_fill_master {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# free intervals of every row, as sites not taken by a real cell; the cells
# named in $skip are yet to be placed
proc eco_room_index {block {skip {}}} {
  global eco_rows eco_free eco_fill eco_site_width
  set eco_rows {}
  set eco_free {}
  set eco_fill {}
  set row_list {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $site_width [$box yMax]]
  }
  set row_list [lsort -integer -index 0 [lsort -integer -index 1 $row_list]]
  set index 0
  foreach row $row_list {
    lappend eco_rows $row
    dict lappend rows_at [lindex $row 0] $index
    incr index
  }
  set eco_site_width [lindex [lindex $row_list 0] 4]

  set taken {}
  set fill {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[eco_fill_master [$inst getMaster]]} {
      if {[dict exists $rows_at [$box yMin]]} {
        foreach index [dict get $rows_at [$box yMin]] {
          lassign [lindex $eco_rows $index] row_y row_low row_high
          if {[$box xMin] >= $row_low && [$box xMax] <= $row_high} {
            dict lappend fill $index [list [$inst getName] [$box xMin] [$box xMax]]
          }
        }
      }
      continue
    }
    foreach {y indices} $rows_at {
      if {$y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      foreach index $indices {
        lassign [lindex $eco_rows $index] row_y row_low row_high
        if {[$box xMax] > $row_low && [$box xMin] < $row_high} {
          dict lappend taken $index [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set eco_free {}
  set index 0
  foreach row $eco_rows {
    if {[dict exists $fill $index]} {
      lappend eco_fill [dict get $fill $index]
    } else {
      lappend eco_fill {}
    }
    lassign $row row_y row_low row_high
    set intervals {}
    set cursor $row_low
    if {[dict exists $taken $index]} {
      foreach span [lsort -integer -index 0 [dict get $taken $index]] {
        lassign $span low high
        if {$low > $cursor} {
          lappend intervals [list $cursor $low]
        }
        set cursor [expr {max($cursor, $high)}]
      }
    }
    if {$cursor < $row_high} {
      lappend intervals [list $cursor $row_high]
    }
    lappend eco_free $intervals
    incr index
  }
}

# the nearest free site run for a cell of width $width wanting ($x, $y)
proc eco_room_find {x y width} {
  global eco_rows eco_free eco_site_width
  set best {}
  set best_cost inf
  set index 0
  foreach row $eco_rows intervals $eco_free {
    lassign $row row_y row_low row_high orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} {
      incr index
      continue
    }
    foreach span $intervals {
      lassign $span low high
      if {$high - $low < $width} {
        continue
      }
      set site [expr {$row_low + round(double($x - $row_low) / $eco_site_width) * $eco_site_width}]
      set site [expr {max($site, $row_low + (($low - $row_low + $eco_site_width - 1) / $eco_site_width) * $eco_site_width)}]
      set last [expr {$row_low + (($high - $width - $row_low) / $eco_site_width) * $eco_site_width}]
      if {$last < $site} {
        set site $last
        if {$site < $low} {
          continue
        }
      }
      set cost [expr {$dy + abs($site - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $site $orient]
      }
    }
    incr index
  }
  return $best
}

# place $inst near ($x, $y), removing only the fill under it; returns the fill removed
proc eco_room_place {block inst x y} {
  global eco_rows eco_free eco_fill
  set width [[$inst getMaster] getWidth]
  set found [eco_room_find $x $y $width]
  if {$found eq {}} {
    error "eco: no room for [$inst getName]"
  }
  lassign $found index site orient
  set row_y [lindex [lindex $eco_rows $index] 0]
  set high [expr {$site + $width}]

  set removed {}
  set kept {}
  foreach entry [lindex $eco_fill $index] {
    lassign $entry name low fill_high
    if {$low < $high && $fill_high > $site} {
      lappend removed $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $entry
    }
  }
  lset eco_fill $index $kept

  $inst setOrient $orient
  $inst setLocation $site $row_y
  $inst setPlacementStatus PLACED

  set intervals {}
  foreach span [lindex $eco_free $index] {
    lassign $span low span_high
    if {$span_high <= $site || $low >= $high} {
      lappend intervals $span
      continue
    }
    if {$low < $site} {
      lappend intervals [list $low $site]
    }
    if {$span_high > $high} {
      lappend intervals [list $high $span_high]
    }
  }
  lset eco_free $index $intervals
  return $removed
}

# A cell resized in place keeps its origin and takes the fill beside it.  The
# sites that it grows into must be free of real cells.
proc eco_room_widen {block inst old_width} {
  global eco_rows eco_free eco_fill
  set box [$inst getBBox]
  set index [lsearch -exact -index 0 -integer -all $eco_rows [$box yMin]]
  set found -1
  foreach candidate $index {
    lassign [lindex $eco_rows $candidate] row_y row_low row_high
    if {[$box xMin] >= $row_low && [$box xMin] < $row_high} {
      set found $candidate
    }
  }
  if {$found < 0} {
    error "eco: no row under [$inst getName]"
  }
  set index $found
  set low [expr {[$box xMin] + $old_width}]
  set high [$box xMax]
  set free 0
  foreach span [lindex $eco_free $index] {
    lassign $span span_low span_high
    if {$span_low <= $low && $span_high >= $high} {
      set free 1
    }
  }
  if {!$free} {
    error "eco: [$inst getName] was resized over a real cell"
  }
  set kept {}
  foreach entry [lindex $eco_fill $index] {
    lassign $entry name fill_low fill_high
    if {$fill_low < $high && $fill_high > $low} {
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $entry
    }
  }
  lset eco_fill $index $kept
  set intervals {}
  foreach span [lindex $eco_free $index] {
    lassign $span span_low span_high
    if {$span_high <= $low || $span_low >= $high} {
      lappend intervals $span
      continue
    }
    if {$span_low < $low} {
      lappend intervals [list $span_low $low]
    }
    if {$span_high > $high} {
      lappend intervals [list $high $span_high]
    }
  }
  lset eco_free $index $intervals
}
