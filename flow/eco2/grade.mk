# Settings of ECO 2's 1150 MHz grade, read only by its sub-make (flow/eco2.mk):
# the grade's settings and the hold repair at FF of ECO 2's block
# (flow/eco2/block.mk), since sign-off read the grade's L2 refill inputs 1.6 ps
# short of hold at FF (run eco2-g4s).
include flow/1150/settings.mk
PORT_HOLD_TARGET := 4
PORT_REFERENCE_WINDOW := 5
