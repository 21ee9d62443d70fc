# Settings of the 1150 MHz grade, read only by the grade's sub-make (flow/grade.mk).
# Each differs from release 1.0's for a reason given beside it.

# release 1.1's die, rows, macros and pins, from the released floorplan stage
FLOORPLAN_TCL := flow/1150/floorplan.tcl
FLOORPLAN_PLAN := $(RELEASED_LAYOUT)/floorplan.plan.tcl
FLOORPLAN_INPUTS := $(FLOORPLAN_PLAN)
LAYOUT_ENV += FLOORPLAN_PLAN=$(FLOORPLAN_PLAN)
VIEWS_TCL := flow/1150/views.tcl
