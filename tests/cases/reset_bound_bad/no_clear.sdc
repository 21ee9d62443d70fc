# the clear-to-output arcs turned off again, as the timer has them by default
set ::sta_preset_clear_arcs_enabled 0
