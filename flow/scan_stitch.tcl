# Stitches the scan flops into chains by location, after a global placement.
# Sourced from flow/place.tcl with the design loaded.

set scan_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set block [ord::get_db_block]

# clock domain of a clock net: the port that it comes from, through buffers,
# inverters and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[dict exists $clock_of_net $net]} {
    return [dict get $clock_of_net $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  dict set clock_of_net $net $source
  return $source
}
set clock_of_net {}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# registers that feed a pin through at most a few gates
proc source_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[source_registers $input [expr {$depth - 1}]]
    }
  }
  return $found
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}
foreach domain [dict keys $flops] {
  puts "scan_stitch: [llength [dict get $flops $domain]] scan flops on $domain"
}
if {![dict exists $flops clk]} {
  error "scan_stitch: no scan flop on clk"
}
set capture_flops [dict get $flops clk]
set test_flops [expr {[dict exists $flops pclk] ? [dict get $flops pclk] : {}}]
foreach domain [dict keys $flops] {
  if {$domain ni {clk pclk}} {
    error "scan_stitch: scan flops on an unknown clock '$domain'"
  }
}

# First stages of synchronizers: fed from a flop of the other clock through
# at most a few gates.  The link reset's synchronizers see the other side
# behind its scan_mode bypass and reset gates, four gates back.
set first_stage {}
foreach inst [concat $capture_flops $test_flops] {
  set here [clock_source [[$inst findITerm CLK] getNet]]
  foreach from [source_registers [$inst findITerm D] 5] {
    if {[clock_source [[$from findITerm CLK] getNet]] ne $here} {
      dict set first_stage $inst 1
      break
    }
  }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages"

# Chains are slices of the clk flops sorted west to east.  Chain 0 also takes
# the pclk flops at its head, so it gets fewer clk flops.  Inside a slice the
# chain snakes north and south in columns about 4 um wide, an even number of
# them, so that both of its ends lie at the south edge near the scan ports.
set total [expr {[llength $capture_flops] + [llength $test_flops]}]
set per_chain [expr {double($total) / $scan_chains}]
set by_x {}
foreach inst $capture_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]

set slices {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {round(($chain + 1) * $per_chain) - [llength $test_flops]}]
  if {$chain == $scan_chains - 1} {
    set end [llength $by_x]
  }
  lappend slices [lrange $by_x $start [expr {$end - 1}]]
  set start $end
}

proc snake {slice} {
  set xs [lsort -real [lmap entry $slice {lindex $entry 0}]]
  set west [lindex $xs 0]
  set width [expr {[lindex $xs end] - $west}]
  set columns [expr {max(2, 2 * round($width / 8.0))}]
  set step [expr {max($width, 0.001) / $columns}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach entry $slice {
      lassign $entry x inst
      set index [expr {min($columns - 1, int(($x - $west) / $step))}]
      if {$index == $column} {
        lappend members [list [lindex [location $inst] 1] $inst]
      }
    }
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real $order -index 0 $members] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# pclk flops in nearest-neighbour order from the scan input of chain 0
proc nearest_order {insts start} {
  set ordered {}
  set here $start
  while {[llength $insts]} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach inst $insts {
      lassign [location $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend ordered $inst
    set here [location $inst]
    set insts [lreplace $insts $best $best]
  }
  return $ordered
}

proc port_location {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage must drive nothing but its second stage, so
# neither a chain nor the pclk head before its lockup latch ends on one: the
# last flop that is not a first stage moves to the end.
proc end_off_first_stage {order} {
  global first_stage
  set last [expr {[llength $order] - 1}]
  set keep $last
  while {$keep > 0 && [dict exists $first_stage [lindex $order $keep]]} {
    incr keep -1
  }
  if {$keep == $last} {
    return $order
  }
  set moved [lindex $order $keep]
  return [concat [lreplace $order $keep $keep] [list $moved]]
}

set report [open $::env(LAYOUT_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [snake [lindex $slices $chain]]
  if {$chain == 0 && [llength $test_flops]} {
    set head [end_off_first_stage [nearest_order $test_flops [port_location "scan_in\[0\]"]]]
  } else {
    set head {}
  }
  set order [end_off_first_stage $order]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }

  foreach inst $head {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  if {[llength $head]} {
    # transparent while pclk is low, so the clk flop after it captures the
    # pclk data of the edge before
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    lassign [[lindex $head end] getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[[lindex $head end] findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output is tied low in the netlist, through a buffer or more:
  # drive it from the last flop, and remove the tie and the buffers that
  # served only the port, whose dangling net would keep the port's name.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver [$tied getFirstOutput]
    if {[llength [$tied getITerms]] > ($driver ne "NULL")} {
      break
    }
    set source NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set source [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied
    set tied $source
  }

  set length [expr {[llength $head] + [llength $order]}]
  puts $report "chain $chain length $length head [llength $head] lockup [expr {[llength $head] > 0}] last [[lindex $order end] getName]"
  puts "scan_stitch: chain $chain has $length flops"
}
close $report
