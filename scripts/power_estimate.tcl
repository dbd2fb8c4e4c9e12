# ------------------------------------------------------------------
#  power_estimate.tcl   Heavy-window cell power of a layout stage with
#                       the pin activity of a sign-off run
# ------------------------------------------------------------------

# Reads a stage's DEF at the typical corner, extracts its wires, takes
# the port loads and the pin activity of the heavy window from a sign-off
# run's power and activity folders, and reports the power of the cells
# and the macros' Liberty power by name group. Pins that the run did not
# see (cells that this layout numbered otherwise) take the activity that
# timing propagates to them. The figure serves to compare layouts: on
# layout run 40 it read 104.3 mW where that run's sign-off read 118.1 mW
# for the same share, and the difference to run 42 read -0.6 mW where
# sign-off read -1.0 mW.

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
set def_file   $::env(ESTIMATE_DEF)
set signoff    $::env(ESTIMATE_SIGNOFF)
set activity   $signoff/activity/activity.tcl
set ports      $signoff/power/ports.sdc
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]
foreach file [list $def_file $activity $ports] {
  if {![file readable $file]} {
    error "power_estimate: $file is missing"
  }
}
if {[llength $macro_libs] != 3} {
  error "power_estimate: expected three macro libraries in $signoff/power"
}

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_files typical] {
  if {![string match *fake* $lib]} {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $def_file
via_resistances
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

set total  0.0
set groups [dict create]
foreach inst [sta::network_leaf_instances] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set name  [get_full_name $inst]
  set group [expr {[regexp {^(rebuffer|hold|load_slew|remap|clkbuf_|eco_|input|output)} $name -> kind] ? $kind : "other"}]
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + $power}]
  set total [expr {$total + $power}]
}
puts [format "Power estimate: %.3f mW in all" [expr {$total * 1e3}]]
foreach group [lsort [dict keys $groups]] {
  puts [format "Power estimate: %-10s %.3f mW" $group [expr {[dict get $groups $group] * 1e3}]]
}
