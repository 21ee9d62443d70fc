# Port budgets for the hold repair at FF against a register that bounds
# sign-off's pick.  Sign-off counts the budgets from the register whose clock
# arrival lies nearest the mean, on its own extraction, and registers of one
# midway arrival differ by up to 9 ps in their early edge.  On ECO 2's block
# sign-off's reference lay 4.4 ps from this timer's mean (run record ECO 2,
# section Hold at the L2 refill inputs), so any register within the window
# below of the mean could be its pick.  The one of earliest early arrival is
# taken, because it gives the inputs the least hold of them all.
proc at_mean_arrival {clock} {
  if {[dict exists $::port_references $clock]} {
    return [dict get $::port_references $clock]
  }
  set window $::env(PORT_REFERENCE_WINDOW)
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend sinks [list $pin $early [expr {($early + $late) / 2}]]
    }
  }
  if {[llength $sinks] == 0} {
    error "port reference: no register with a rising $clock edge"
  }

  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set chosen {}
  foreach sink $sinks {
    lassign $sink pin early midway
    if {abs($midway - $mean) <= $window && ($chosen eq {} || $early < [lindex $chosen 1])} {
      set chosen $sink
    }
  }
  puts [format "port reference: %s %s, early %.2f ps, mean %.2f ps over %d registers" \
    $clock [get_full_name [lindex $chosen 0]] [lindex $chosen 1] $mean [llength $sinks]]
  dict set ::port_references $clock [list -clock $clock -reference_pin [lindex $chosen 0]]
  return [dict get $::port_references $clock]
}
set ::port_references [dict create]
