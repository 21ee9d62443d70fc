# Settings of ECO 2's 1.05 GHz block, read only by its sub-make (flow/eco2.mk):
# the grade's layout flow, with the block's constraints and views, and a
# keepout at the west strip's east edge beside the macro rows. Without it the
# router left 14 violations there with the grade's row-end ties and 84
# without them (runs eco2-b0, eco2-b1); with it and no ties it routed clean
# (run eco2-b2), and the ties are needed for the static drop (run eco2-so1:
# VDD 3.08% at a clock buffer at a row end beside a macro, without them).
STRIP_EDGE_KEEPOUT := 2.0
include flow/1150/settings.mk
VIEWS_TCL := flow/views.tcl

# hold at FF once more after the repair stage, with sign-off's way of picking
# the port references (flow/eco2/port_hold.tcl): after the repair stage alone
# sign-off read the L2 refill inputs 9.6 ps short of hold at FF (run eco2-b6s)
PORT_HOLD_TARGET := 4
PORT_REFERENCE_WINDOW := 5
