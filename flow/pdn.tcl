source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/2_scan.odb
set block [ord::get_db_block]

# taps, with rows cut 1 um around the macros
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 \
  -halo_width_x 1 \
  -halo_width_y 1

# a row piece beside a macro can be too short for the tap pattern: give each a tap of its own
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set extra 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus FIRM
    incr extra
  }
}
puts "pdn: $extra short rows given a tap"

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 straps take the widest width the layer allows, 0.544 um, which blocks 11
# tracks of 0.064 um with its wide-metal spacing, so a pitch of 74 tracks a
# rail keeps each rail to 15% of the layer.
set m7_width 0.544
set m7_pitch [expr {74 * 0.064}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

# M6 runs parallel to the rails.  Each M6 strap is 0.16 um wide and centred on
# a rail of its own net, so that the stacked vias of the neighbouring rails of
# the other net still pass beside it; a strap much wider would shadow those
# rails over the whole row.  It blocks 5 tracks, and 2.16 um (four rail pairs)
# between straps of a rail keeps that to 15% of the layer a rail.
set m6_width 0.16
set m6_pitch 2.16
set m6_spacing [expr {3 * 0.27 - $m6_width}]
set m6_offset [expr {4 * 0.27}]

# The deck wants 45 nm between V6 cuts, and the stacks' default arrays put
# them 34 nm apart.  A cut pitch of 78 nm gives 46 nm, on every cut layer of
# the stack, because the pitch cannot be set for one layer alone.
set stack_cut_pitch 0.078

# rails and M7 straps, with stacked vias from M7 down to the rails
define_pdn_grid -name core -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing $m7_spacing -offset 1.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch

# M6 straps in a grid of their own, built after the rail stacks: the channel
# repair wants the first layer above the rails to cross them
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing $m6_spacing -offset $m6_offset
# the default via arrays between M6 and M7 break the cut spacing rule
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: stacked vias from the M7 straps down to their M4 supply pins, and
# M6 straps over them.  The core grid leaves out the macros and their halos,
# so each macro row gets a grid of its own whose M6 offset, counted from the
# macro's lower edge, puts the straps on the rows of the core's straps.
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_rows [[$inst getBBox] yMin] "^[string map {. \\.} [$inst getName]]\$"
  }
}
set row 0
dict for {bottom names} $macro_rows {
  set offset [expr {fmod($core_bottom + $m6_offset - $bottom / double($dbu), $m6_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $m6_pitch}]
  }
  define_pdn_grid -macro -name macros_$row -instances $names -halo {1 1 1 1}
  add_pdn_stripe -grid macros_$row -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing $m6_spacing -offset [format %.3f $offset]
  add_pdn_connect -grid macros_$row -layers {M4 M7} -cut_pitch $stack_cut_pitch
  add_pdn_connect -grid macros_$row -layers {M6 M7} -cut_pitch {0.34 0.08}
  incr row
}

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt

# Join the pieces of each M6 strap across the macro halos and channels.  A
# gap stays open where a shape of the other net, or a stack pad of the same
# net that the strap would not cover, lies in it: pdngen ends a strap short
# of such a pad, and filling the gap breaks the spacing rule.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set strap_width [expr {round($m6_width * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set bridged 0
set blocked 0
foreach net_name {VDD VSS} {
  set others {}
  set pads {}
  set rows {}
  foreach owner {VDD VSS} {
    foreach swire [[$block findNet $owner] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6")} {
            continue
          }
        } elseif {[$box getTechLayer] ne $m6} {
          continue
        } elseif {$owner eq $net_name && [$box getWireShapeType] eq "STRIPE" && [$box getDY] == $strap_width} {
          dict lappend rows [$box yMin] $box
          continue
        }
        if {$owner eq $net_name} {
          dict lappend pads [expr {[$box yCenter] / $dbu}] $box
        } else {
          dict lappend others [expr {[$box yCenter] / $dbu}] $box
        }
      }
    }
  }
  dict for {y_min pieces} $rows {
    set y_max [expr {$y_min + $strap_width}]
    set pieces [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pieces]
    set current [lindex $pieces 0]
    foreach next [lrange $pieces 1 end] {
      set x_min [$current xMax]
      set x_max [$next xMin]
      set free 1
      if {$x_max > $x_min} {
        set band [expr {$y_min / $dbu}]
        foreach shapes [list $others $pads] same_net {0 1} {
          foreach key [list [expr {$band - 1}] $band [expr {$band + 1}]] {
            if {![dict exists $shapes $key]} {
              continue
            }
            foreach box [dict get $shapes $key] {
              if {[$box xMin] < $x_max + $clearance && [$box xMax] > $x_min - $clearance
                  && [$box yMin] < $y_max + $clearance && [$box yMax] > $y_min - $clearance
                  && (!$same_net || [$box yMin] < $y_min || [$box yMax] > $y_max)} {
                set free 0
              }
            }
          }
        }
      }
      if {!$free} {
        incr blocked
        set current $next
        continue
      }
      set swire [$current getSWire]
      set left [expr {min([$current xMin], [$next xMin])}]
      set right [expr {max([$current xMax], [$next xMax])}]
      odb::dbSBox_destroy $current
      odb::dbSBox_destroy $next
      set current [odb::dbSBox_create $swire $m6 $left $y_min $right $y_max STRIPE]
      incr bridged
    }
  }
}
puts "pdn: $bridged M6 strap gaps joined, $blocked left open"

# Where an M6 strap lies on a rail, the rail's stacked via already joins it
# to each M7 strap it crosses, and the strap's own via array beside it would
# break the V6 cut spacing: drop that array.  A strap that ends at its last
# via leaves the stack's M6 pad sticking out of its end, so it is stretched
# over that pad to stay a rectangle.
set dropped 0
set stretched 0
foreach net_name {VDD VSS} {
  set straps {}
  set mesh_vias {}
  set stack_vias {}
  set pads {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set y [$box yCenter]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom eq "M6" && [$box getDY] >= $strap_width} {
          dict lappend mesh_vias $y $box
        } elseif {$bottom eq "M6"} {
          dict lappend stack_vias $y $box
          dict lappend pads $y $box
        } elseif {$top eq "M6"} {
          dict lappend pads $y $box
        }
      } elseif {[$box getTechLayer] eq $m6} {
        if {[$box getWireShapeType] eq "STRIPE" && [$box getDY] == $strap_width} {
          lappend straps $box
        } else {
          dict lappend pads $y $box
        }
      }
    }
  }
  dict for {y boxes} $mesh_vias {
    if {![dict exists $stack_vias $y]} {
      continue
    }
    foreach box $boxes {
      foreach stack [dict get $stack_vias $y] {
        if {[$stack xMin] < [$box xMax] && [$stack xMax] > [$box xMin]} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
  foreach strap $straps {
    set y [$strap yCenter]
    if {![dict exists $pads $y]} {
      continue
    }
    set x_min [$strap xMin]
    set x_max [$strap xMax]
    foreach pad [dict get $pads $y] {
      if {[$pad xMin] <= $x_max && [$pad xMax] >= $x_min} {
        set x_min [expr {min($x_min, [$pad xMin])}]
        set x_max [expr {max($x_max, [$pad xMax])}]
      }
    }
    if {$x_min != [$strap xMin] || $x_max != [$strap xMax]} {
      set swire [$strap getSWire]
      set y_min [$strap yMin]
      set y_max [$strap yMax]
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $swire $m6 $x_min $y_min $x_max $y_max STRIPE
      incr stretched
    }
  }
}
puts "pdn: $dropped M6 strap vias dropped beside rail stacks, $stretched strap ends stretched"

# A rail stack beside a macro halo is cut down to the part of the M7 strap
# outside the halo, and its M5 patch can come out an even multiple of the
# 24 nm minimum width, which the deck forbids on M5: widen such a patch by
# half the minimum width.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_min_width [expr {round(0.024 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
  set patches {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDX] % (2 * $m5_min_width) == 0} {
        lappend patches $box
      }
    }
  }
  foreach box $patches {
    set swire [$box getSWire]
    set type [$box getWireShapeType]
    set coords [list [expr {[$box xMin] - $m5_min_width / 4}] [$box yMin] [expr {[$box xMax] + $m5_min_width / 4}] [$box yMax]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m5 {*}$coords $type
    incr widened
  }
}
puts "pdn: $widened M5 patches widened off an even multiple of the minimum width"

check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_db $layout_dir/3_pdn.odb
write_def $layout_dir/3_pdn.def
