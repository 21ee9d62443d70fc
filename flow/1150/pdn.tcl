# Supply grid of the 1150 MHz grade with the grid option at the grid stage
# (GRID_ROW_ENDS=1, runs grade-a2 and grade-a5): the released grid, with the
# row-end ties of flow/1150/row_end_ties.tcl.
source [file join [file dirname [info script]] .. pdn.tcl]
source [file join [file dirname [info script]] row_end_ties.tcl]

check_power_grid -net VDD
check_power_grid -net VSS
write_db $layout_dir/3_pdn.odb
write_def $layout_dir/3_pdn.def
