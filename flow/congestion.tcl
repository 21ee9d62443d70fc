source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/5_resize.odb
read_sdc $::env(SDC)
source $kit_set_rc

# a trial global route of the placed design; nothing is saved
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $layout_dir/congestion_markers.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
