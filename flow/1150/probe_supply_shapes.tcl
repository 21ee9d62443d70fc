# Lists every VDD and VSS shape of a database, one a line (net, layer or via,
# box in database units), for flow/1150/probe_global_route.tcl.
#   DB  the database; OUT  the list
source $::env(KIT)/kit.tcl
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] { read_lef $lef }
read_db $::env(DB)
set output [open $::env(OUT) w]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      puts $output "$net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $output
