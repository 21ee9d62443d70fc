source $::env(KIT)/kit.tcl
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(OUT_DIR)
set top $::env(TOP)
file mkdir $out_dir

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$top.lef
read_verilog $::env(WRAPPER)
link_design ${top}_wrapper

# The block sits 8.64 um inside the die, a common multiple of every
# layer's track pitch and of the row height, so its pins stay on the tracks.
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $top]
set units [$block getDbUnitsPerMicron]
set margin [expr {round(8.64 * $units)}]
set width [$master getWidth]
set height [$master getHeight]
set die_width [expr {($width + 2 * $margin) / double($units)}]
set die_height [expr {($height + 2 * $margin) / double($units)}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $kit_site
source $kit_tracks
set instance [$block findInst u_block]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Each top pin faces its block pin on the die edge, on the same layer, so
# every net is one straight wire across the margin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set iterm [$instance findITerm $name]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x_low [expr {[$shape xMin] + $margin}]
  set y_low [expr {[$shape yMin] + $margin}]
  set x_high [expr {[$shape xMax] + $margin}]
  set y_high [expr {[$shape yMax] + $margin}]
  set pin_width [expr {($x_high - $x_low) / double($units)}]
  set pin_height [expr {($y_high - $y_low) / double($units)}]
  if {[$shape xMin] == 0} {
    set location [list [expr {$pin_width / 2}] [expr {($y_low + $y_high) / 2.0 / $units}]]
  } elseif {[$shape xMax] == $width} {
    set location [list [expr {$die_width - $pin_width / 2}] [expr {($y_low + $y_high) / 2.0 / $units}]]
  } elseif {[$shape yMin] == 0} {
    set location [list [expr {($x_low + $x_high) / 2.0 / $units}] [expr {$pin_height / 2}]]
  } else {
    set location [list [expr {($x_low + $x_high) / 2.0 / $units}] [expr {$die_height - $pin_height / 2}]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
}

# Two nets of the top cross the die from the north edge, which has no pins,
# to the middle of the south edge, so that the router must take them round
# the block's obstructions. Their pins stand on M5 tracks.
foreach {name north_x south_x} [list across_a 0.5 0.5 across_b 0.25 0.75] {
  set net [odb::dbNet_create $block $name]
  foreach {end_name direction share y} [list ${name}_in INPUT $north_x [expr {$die_height - 0.042}] \
      ${name}_out OUTPUT $south_x 0.042] {
    set bterm [odb::dbBTerm_create $net $end_name]
    $bterm setIoType $direction
    set x [expr {0.012 + 0.048 * round(($share * $die_width - 0.012) / 0.048)}]
    place_pin -pin_name $end_name -layer M5 -location [list $x $y] -pin_size {0.024 0.084}
  }
}

# routes to every pin
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $out_dir/wrapper.def

# every net routed, no wire over the block, both supplies joined
set unrouted 0
set over_block 0
set length 0
set box [$instance getBBox]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    puts "readback: net [$net getName] has no wire"
    continue
  }
  set length [expr {$length + [$wire getLength]}]

  # a wire may enter the outline only in a band of 0.2 um along its edges,
  # which holds the pins
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set band [expr {round(0.2 * $units)}]
  while {[$shapes next $shape]} {
    set x_low [expr {max([$shape xMin], [$box xMin])}]
    set x_high [expr {min([$shape xMax], [$box xMax])}]
    set y_low [expr {max([$shape yMin], [$box yMin])}]
    set y_high [expr {min([$shape yMax], [$box yMax])}]
    if {$x_low >= $x_high || $y_low >= $y_high} {
      continue
    }
    if {!($x_high <= [$box xMin] + $band || $x_low >= [$box xMax] - $band
          || $y_high <= [$box yMin] + $band || $y_low >= [$box yMax] - $band)} {
      incr over_block
      puts "readback: net [$net getName] has a wire over the block"
      break
    }
  }
}
foreach name {across_a across_b} {
  set wire [[$block findNet $name] getWire]
  set detour($name) [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
}
set supplies {}
foreach supply {VDD VSS} {
  set supply_net [[$instance findITerm $supply] getNet]
  lappend supplies "$supply [expr {$supply_net eq "NULL" ? "open" : [$supply_net getSigType]}]"
}
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set input [open $out_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $input]]
  close $input
}
set summary [open $out_dir/readback.txt w]
puts $summary "nets [llength [$block getNets]] unrouted $unrouted over_block $over_block router_markers $markers\
  wire_um [format %.1f [expr {$length / double($units)}]]"
puts $summary "crossing nets across_a [format %.1f $detour(across_a)] um and across_b [format %.1f $detour(across_b)] um,\
  die height [format %.1f $die_height] um"
puts $summary "supplies [join $supplies {, }]"
close $summary
if {$unrouted || $over_block || $markers || [string match "*open*" $supplies]} {
  error "readback: $unrouted nets unrouted, $over_block over the block, $markers router markers, supplies $supplies"
}
