# ------------------------------------------------------------------
#  macro_paths.tcl   Extracted slack of the paths out of and into the
#                    macros, func mode, one corner
# ------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source $flow_dir/clocks.tcl

set corner $::env(PNR_CORNER)
set stage  $::env(MACRO_STAGE)

set ::clock_tree_built 1
set repair_output_load 0
load_stage $stage [list $corner]
extract_timing
read_timing [dict get $mode_sdcs func]

# Macros by type
set types [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend types [$master getName] [$inst getName]
  }
}
if {[dict size $types] != 3} {
  error "macro_paths: expected three macro types, found [dict keys $types]"
}

# Launch arrival of the macros' clocks against the registers'
set core_root     [[[[ord::get_db_block] findInst u_test.u_core_mux.u_select] findITerm Y] getNet]
set register_pins [sinks_below $core_root 4]
set sram_pins     [macro_clock_pins]
puts [format "Macro paths: clock at %s, registers %.1f ps, macros %.1f ps, lead %.1f ps" $corner \
  [mean_arrival $register_pins $corner] [mean_arrival $sram_pins $corner] \
  [expr {[mean_arrival $register_pins $corner] - [mean_arrival $sram_pins $corner]}]]

foreach type [lsort [dict keys $types]] {
  set outputs {}
  set inputs  {}
  foreach name [dict get $types $type] {
    foreach pin [get_pins -quiet $name/*] {
      set port [get_property $pin lib_pin_name]
      if {[regexp {clk$} $port]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    error "macro_paths: no data pins found on $type"
  }
  foreach {label delay pins direction} [list \
      out setup $outputs -through in setup $inputs -to \
      out hold  $outputs -through in hold  $inputs -to] {
    set path [find_timing_paths -path_delay [expr {$delay eq "setup" ? "max" : "min"}] $direction $pins]
    if {[llength $path] == 0} {
      error "macro_paths: no $delay path $direction the $label pins of $type"
    }
    puts [format "Macro paths: %-18s %-3s %-5s slack %8.2f ps at %s" $type $label $delay \
      [get_property [lindex $path 0] slack] \
      [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}
