# ------------------------------------------------------------------
#  ir_study.tcl   Drop estimate with sign-off's instance powers
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl

load_stage $::env(STUDY_STAGE)
read_timing
set block [ord::get_db_block]

# M7 to M9 at the sheet resistance of the sign-off IR run
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.401
}

# Powers of the sign-off run by instance name for the cells that
# synthesis named. Repair, tree and port cells are numbered in the order
# they are made, so those, and cells that the run did not have, take the
# run's mean power of their cell.
set by_name [dict create]
set by_cell [dict create]
set powers [open $::env(STUDY_POWER)]
while {[gets $powers line] >= 0} {
  lassign $line name master watts
  if {$name eq "*"} {
    dict set by_cell $master $watts
  } else {
    dict set by_name $name $watts
  }
}
close $powers

set generated {^(rebuffer|hold|load_slew|remap|clkbuf_|clkload|scan_en_buf_|input|output|port_buffer|eco_|split|wire|max_length)}
set named 0
set averaged 0
set own 0
set applied 0.0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp $generated $name] && [dict exists $by_name $name]} {
    set watts [dict get $by_name $name]
    incr named
  } elseif {[dict exists $by_cell $master]} {
    set watts [dict get $by_cell $master]
    incr averaged
  } else {
    incr own
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set applied [expr {$applied + $watts}]
}
puts [format "Study powers: %d instances by name, %d at their cell's mean, %d left to the layout, %.1f mW set" \
  $named $averaged $own [expr {1e3 * $applied}]]

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $build_dir/$net_name.vsrc \
    -voltage_file $::env(STUDY_OUT)/$net_name.csv
}
