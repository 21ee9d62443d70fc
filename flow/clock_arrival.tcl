# latency of the rising edge of clk at a pin, midway between early and late
proc clk_arrival {pin {corner ""}} {
  set command [list report_arrival -digits 3 $pin]
  if {$corner ne ""} {
    lappend command -scene $corner
  }
  with_output_to_variable text $command
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# mean latency at the clock pins of the SRAMs
proc macro_clock_arrival {{corner ""}} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend times [clk_arrival [get_pins [$inst getName]/clk] $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
