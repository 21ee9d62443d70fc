source $::env(KIT)/kit.tcl
set layout_dir $::env(LAYOUT_DIR)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# The kit's scan flop has no reset and only an inverted output, and odb refuses
# to swap masters with more pins, so each flop is rebuilt in place under its
# own name.  A flop with a true output gets an inverter on D to keep its value.
proc rebuild_flop {inst scan_master invert_data} {
  global block scan_enable
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    [$scan findITerm QN] connect [dict get $nets Q]
  }
  set data [dict get $nets D]
  if {$invert_data} {
    set inverted [odb::dbNet_create $block ${name}_d_n]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] ${name}_d_inv]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted
    set data $inverted
  }
  [$scan findITerm D] connect $data
  return $scan
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    rebuild_flop $inst [$db findMaster SDFH${drive}_ASAP7_75t_$vt] 0
    incr swapped
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master -> vt]} {
    rebuild_flop $inst [$db findMaster SDFHx4_ASAP7_75t_$vt] 1
    incr swapped
    incr inverted
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend kept "$master [$inst getName]"
  }
}
puts "scan_swap: $swapped flops now scan flops, $inverted of them behind an inverter"
puts "scan_swap: [llength $kept] sequential cells kept out of scan"
foreach entry $kept {
  puts "  $entry"
}

report_design_area
write_db $layout_dir/2_scan.odb
