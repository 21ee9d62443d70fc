# Floorplan of a speed grade: the released floorplan stage with its plan read
# from the released build, so that die, macros and pins stay where they are.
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
read_verilog $::env(NETLIST)
link_design pagosa_l1d
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$db getLibs] 0] findSite $kit_site]
if {$site eq "NULL"} {
  foreach lib [$db getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} { break }
  }
}
set tap [$db findMaster TAPCELL_ASAP7_75t_L]

# The grade keeps release 1.1's die, rows, macro places and pins: the plan is
# the one that the released floorplan stage wrote, and no size is measured here.
set plan_file $::env(FLOORPLAN_PLAN)
source $plan_file
file copy -force $plan_file $layout_dir/floorplan.plan.tcl

# die and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $kit_site
source $kit_tracks
if {[llength [info commands layout_hook]]} {
  layout_hook floorplan
}

# macros, fixed, with a halo that keeps rows and cells clear of their pins
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# settings that the floorplan check holds to the targets
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set settings [open $layout_dir/layout_settings.txt w]
puts $settings "core_area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $micron}}]"
puts $settings "routing_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
puts $settings "clock_routing_layers [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
close $settings

report_design_area
write_db $layout_dir/1_floorplan.odb
