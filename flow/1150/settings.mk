# Settings of the 1150 MHz grade, read only by the grade's sub-make (flow/grade.mk).
# Each differs from release 1.0's for a reason given beside it.

# release 1.1's die, rows, macros and pins, from the released floorplan stage
FLOORPLAN_TCL := flow/1150/floorplan.tcl
FLOORPLAN_PLAN := $(RELEASED_LAYOUT)/floorplan.plan.tcl
FLOORPLAN_INPUTS := $(FLOORPLAN_PLAN)
LAYOUT_ENV += FLOORPLAN_PLAN=$(FLOORPLAN_PLAN)
VIEWS_TCL := flow/1150/views.tcl

# The grid option of the grade, a tie at each row end beside a macro halo that
# lies far from its rail's own stacks, stays off (GRID_ROW_ENDS=1 turns it on):
# with M6 pieces the router did not converge (run grade-a1), and with M3
# pieces (run grade-a2) the drop moved to another row end and setup after
# global routing fell from -64 to -150 ps.
ifeq ($(GRID_ROW_ENDS),1)
PDN_TCL := flow/1150/pdn.tcl
PDN_INPUTS := flow/pdn.tcl
endif

# clock buffers moved off the row ends far from a VDD stack, once routed
BACKEND_HOOKS := tools/grade_backend_hooks.tcl
ROUTE_INPUTS := flow/1150/eco_ir.tcl
