# Settings of ECO 2's 1.05 GHz block, read only by its sub-make (flow/eco2.mk):
# the grade's layout flow, with the block's constraints and views, and without
# the grade's row-end ties. The block draws less current (release 1.1 met the
# drop at 2.63% on the released grid), and with the ties the router left 14
# violations at the row ends beside the west macro halo (run eco2-b0).
GRID_ROW_ENDS := 0
STRIP_EDGE_KEEPOUT := 2.0
include flow/1150/settings.mk
VIEWS_TCL := flow/views.tcl
