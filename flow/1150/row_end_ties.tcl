# Row-end ties of the 1150 MHz grade's grid option.  Rows in a narrow macro
# channel can end 3 to 4 um from the nearest stack of a rail, because the M7
# strap nearer the end lies over the halo, and a clock buffer at such an end
# draws its current along the 18 nm rails.  An M3 piece beside the row ends
# joins the ends of the rail's run of rows, and on each rail under an M6 strap
# of the net a copy of the rail stack, up to M6, joins the piece to that
# strap, which already meets the M7 strap over the halo.  M6 pieces on every
# rail were tried and blocked the router (run grade-a1).
#
# Sourced by the grade's grid stage (flow/1150/pdn.tcl, GRID_ROW_ENDS=1) or,
# by default, at the start of the grade's routing stage (GRID_ROW_ENDS=route),
# so that placement and the clock tree run on the released grid.  It reads
# only the supply shapes of the database, which are the same at both points.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# strap widths of the released grid (flow/pdn.tcl)
set m7_width 0.544
set m6_width 0.16
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via23 [$tech findVia VIA23]
set far [expr {round(2.5 * $dbu)}]
set reach [expr {round(2.0 * $dbu)}]
set inset [expr {round(0.3 * $dbu)}]
set clearance [expr {round(0.05 * $dbu)}]
set gap [expr {round(0.6 * $dbu)}]
set m3_pitch [expr {round(0.036 * $dbu)}]
set m3_half [expr {round(0.045 * $dbu)}]
set m7_strap_width [expr {round($m7_width * $dbu)}]
set m6_strap_width [expr {round($m6_width * $dbu)}]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pieces 0
set stacked 0
set left_out 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stacks {}
  set straps {}
  set m6_straps {}
  set shapes_at {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lassign [box_center $box] x y
      dict lappend shapes_at "$x $y" $box
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
          dict lappend stacks $y $x
        }
        continue
      }
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      if {$layer eq $m2 && $type eq "FOLLOWPIN"} {
        lappend rails [list $y [$box xMin] [$box xMax]]
      } elseif {$layer eq $m7 && $type eq "STRIPE" && [$box getDX] == $m7_strap_width} {
        lappend straps $x
      } elseif {$layer eq $m6 && $type eq "STRIPE" && [$box getDY] == $m6_strap_width} {
        dict lappend m6_straps $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -unique $straps]

  # a complete rail stack of this net as the pattern: its vias from M2 to M7
  # and its M5 and M6 pads
  set pattern {}
  dict for {y xs} $stacks {
    foreach x $xs {
      set vias {}
      set pads {}
      foreach box [dict get $shapes_at "$x $y"] {
        if {[$box isVia]} {
          lappend vias [$box getBlockVia]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          lappend pads [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
            [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
      }
      if {[llength $vias] == 5 && [llength $pads] == 2} {
        set pattern [list $vias $pads]
        break
      }
    }
    if {$pattern ne ""} {
      break
    }
  }
  if {$pattern eq ""} {
    error "pdn: no complete rail stack of $net_name to copy"
  }
  lassign $pattern pattern_vias pattern_pads
  set pad_x2 0
  foreach pad $pattern_pads {
    set pad_x2 [expr {max($pad_x2, [lindex $pad 3])}]
  }

  # row ends far from the rail's stacks, with an M7 strap of the net over the
  # halo beyond them, grouped by end and side
  set ends {}
  foreach rail $rails {
    lassign $rail y x1 x2
    foreach end [list $x1 $x2] side {-1 1} {
      set nearest ""
      if {[dict exists $stacks $y]} {
        foreach x [dict get $stacks $y] {
          if {$x >= $x1 && $x <= $x2} {
            set distance [expr {abs($x - $end)}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
      if {$nearest ne "" && $nearest <= $far} {
        continue
      }
      set strap ""
      foreach x $straps {
        if {$side * ($x - $end) > 0 && abs($x - $end) <= $reach} {
          set strap $x
        }
      }
      if {$strap ne ""} {
        dict lappend ends "$end $side $strap" $y
      }
    }
  }

  # shapes of the other net on M3 to M6, which the new shapes keep clear of
  set others {}
  foreach swire [[$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch {M3 M4 M5 M6} [[$box getTechLayer] getName]] >= 0} {
        lappend others $box
      }
    }
  }

  set swire [lindex [$net getSWires] 0]
  dict for {key ys} $ends {
    lassign $key end side strap
    set x0 [expr {$end - $side * ($inset + $pad_x2)}]
    set x3 [expr {round(($end - $side * 2 * $m3_pitch) / double($m3_pitch)) * $m3_pitch}]

    # runs of neighbouring rails, each joined by one M3 piece
    set runs {}
    set run {}
    foreach y [lsort -integer $ys] {
      if {[llength $run] && $y - [lindex $run end] > $gap} {
        lappend runs $run
        set run {}
      }
      lappend run $y
    }
    lappend runs $run
    foreach run $runs {
      set strap_rails {}
      foreach y $run {
        if {[dict exists $m6_straps $y]} {
          foreach piece [dict get $m6_straps $y] {
            if {[lindex $piece 0] <= min($strap, $x0) && [lindex $piece 1] >= max($strap, $x0)} {
              lappend strap_rails $y
            }
          }
        }
      }
      set bottom [expr {[lindex $run 0] - $m3_half}]
      set top [expr {[lindex $run end] + $m3_half}]
      set free [expr {[llength $strap_rails] > 0}]
      foreach box $others {
        if {[$box getTechLayer] eq $m3 && [$box xMin] < $x3 + $m3_half + $clearance
            && [$box xMax] > $x3 - $m3_half - $clearance
            && [$box yMin] < $top + $clearance && [$box yMax] > $bottom - $clearance} {
          set free 0
        }
        foreach y $strap_rails {
          if {[$box xMin] < $x0 + $pad_x2 + $clearance && [$box xMax] > $x0 - $pad_x2 - $clearance
              && [$box yMin] < $y + $m3_half + $clearance && [$box yMax] > $y - $m3_half - $clearance} {
            set free 0
          }
        }
      }
      if {!$free} {
        incr left_out
        continue
      }
      odb::dbSBox_create $swire $m3 [expr {$x3 - $m3_half}] $bottom [expr {$x3 + $m3_half}] $top STRIPE
      foreach y $run {
        odb::dbSBox_create $swire $via23 $x3 $y STRIPE
      }
      foreach y $strap_rails {
        foreach via $pattern_vias {
          if {[[$via getTopLayer] getName] ne "M7"} {
            odb::dbSBox_create $swire $via $x0 $y STRIPE
          }
        }
        foreach pad $pattern_pads {
          lassign $pad layer px1 py1 px2 py2
          odb::dbSBox_create $swire $layer [expr {$x0 + $px1}] [expr {$y + $py1}] [expr {$x0 + $px2}] [expr {$y + $py2}] DRCFILL
        }
        incr stacked
      }
      incr pieces
    }
  }
}
puts "row-end ties: $pieces M3 pieces at row ends far from a stack, joined up by $stacked stacks under M6 straps, $left_out runs left out"
