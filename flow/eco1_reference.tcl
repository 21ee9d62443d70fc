# Port budgets against the registers that sign-off takes as the clock
# references at FF.  The constraints pick the register nearest the mean clock
# arrival, and on release 1.0 this timer's extraction moved that mean by
# 1.2 ps, so it picked a register whose early arrival at FF lies 6 ps later
# than sign-off's, and the port ends read hold 6 ps better than at sign-off.
proc at_mean_arrival {clock} {
  set reference [dict get $::env(PORT_REFERENCES) $clock]
  return [list -clock $clock -reference_pin [get_pins $reference]]
}
