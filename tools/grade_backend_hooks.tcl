# laypnr hooks of the 1150 MHz grade: the released ones, the row-end ties of
# the grid option ahead of global routing where ROW_END_TIES is 1, and the
# clock buffers moved off the far row ends once the design is routed
source [file join [file dirname [info script]] backend_hooks.tcl]

set ::grade_flow_dir [file join [file dirname [info script]] .. flow 1150]
if {[llength [info commands released_layout_hook]] == 0} {
  rename layout_hook released_layout_hook
  proc layout_hook {point} {
    released_layout_hook $point
    if {$point eq "route" && [info exists ::env(ROW_END_TIES)] && $::env(ROW_END_TIES) eq "1"} {
      source [file join $::grade_flow_dir row_end_ties.tcl]
    }
    if {$point eq "routed"} {
      source [file join $::grade_flow_dir eco_ir.tcl]
    }
  }
}
