# Settings of the 1150 MHz grade, read only by the grade's sub-makes
# (flow/grade.mk, flow/eco2.mk), and included by ECO 2's block settings. Each
# differs from release 1.0's for a reason given beside it.

# release 1.1's die, rows, macros and pins, from the released floorplan stage
FLOORPLAN_TCL := flow/1150/floorplan.tcl
FLOORPLAN_PLAN := $(RELEASED_LAYOUT)/floorplan.plan.tcl
FLOORPLAN_INPUTS := $(FLOORPLAN_PLAN)
LAYOUT_ENV += FLOORPLAN_PLAN=$(FLOORPLAN_PLAN)
VIEWS_TCL := flow/1150/views.tcl

# The grid option of the grade, a tie at each row end beside a macro halo that
# lies far from its rail's own stacks (flow/1150/row_end_ties.tcl), is added
# where GRID_ROW_ENDS says:
#   route (default)  at the start of the routing stage, so that placement and
#                    the clock tree run on the released grid, as in grade-a4;
#   1                with the grid, ahead of placement (grade-a2, grade-a5);
#   0                not at all (grade-a0, grade-a4).
# With M6 pieces the router did not converge (grade-a1).  The ties with the
# grid lost about 100 ps of setup at global routing in grade-a2 and grade-a5;
# on the same placement the ties themselves cost nothing there (the placement
# of grade-a5 without them lost as much, and grade-a4's with them lost less),
# so the loss came with the placement and clock tree, which shift with any
# change to the grid's shapes, and not from the ties (runs/grade-1150.rst).
GRID_ROW_ENDS ?= route
ifeq ($(GRID_ROW_ENDS),1)
PDN_TCL := flow/1150/pdn.tcl
PDN_INPUTS := flow/pdn.tcl flow/1150/row_end_ties.tcl
endif
ifeq ($(GRID_ROW_ENDS),route)
LAYOUT_ENV += ROW_END_TIES=1
ROW_END_TIES_INPUTS := flow/1150/row_end_ties.tcl
endif

# clock buffers moved off the row ends far from a VDD stack, once routed
BACKEND_HOOKS := tools/grade_backend_hooks.tcl
ROUTE_INPUTS := flow/1150/eco_ir.tcl $(ROW_END_TIES_INPUTS)

# the repair rounds on the extracted routes go on until setup is met as well
# as hold (run grade-a6 left -0.09 ps after the released rounds)
ECO_TCL := flow/1150/eco.tcl
