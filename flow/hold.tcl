# ------------------------------------------------------------------
#  hold.tcl   Test-mode clock balance and hold repair
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/clocks.tcl
read_repair_options

set mode  $::env(PNR_MODE)
set stage $::env(PNR_STAGE)
set from  [dict get {8_capture 7_cts 9_shift 8_capture} $stage]

# The shift clocks are generated from scan_clk, whose latency mixes
# corners when both are loaded: shift takes the fast corner alone
set corners [expr {$mode eq "shift" ? {fast} : {slow fast}}]
set ::clock_tree_built 1
load_stage $from $corners
read_timing [dict get $mode_sdcs $mode]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_timing -placement

# ------------------------------------------------------------------
#  Fabric root in test modes
# ------------------------------------------------------------------

# Both trees run from scan_clk here and their registers share groups.
# Delay cells on the fabric mux's scan_clk input bring the fabric
# registers' mean to the core registers'. A tree built on scan_clk in
# this mode would replace the functional trees and the SRAM branch.
if {$mode eq "capture"} {
  set core_root   [[[$block findInst u_test.u_core_mux.u_select] findITerm Y] getNet]
  set fabric_root [[[$block findInst u_test.u_fabric_mux.u_select] findITerm Y] getNet]
  set core_pins   [sinks_below $core_root 8]
  set fabric_pins [sinks_below $fabric_root 1]
  set core_mean   [mean_arrival $core_pins slow]
  set delays 0
  while {[mean_arrival $fabric_pins slow] < $core_mean - $fabric_tolerance && $delays < 32} {
    insert_buffer -buffer_cell $fabric_delay_cell -load_pins [get_pins u_test.u_fabric_mux.u_select/B1] \
      -buffer_name fabric_test_delay -net_name fabric_test_delay
    estimate_parasitics -placement
    incr delays
  }
  set_dont_touch [get_cells fabric_test_delay*]
  detailed_placement
  estimate_parasitics -placement
  puts [format "Fabric root: %d delay cells, core registers %.1f ps, fabric registers %.1f ps at SS" \
    $delays [mean_arrival $core_pins slow] [mean_arrival $fabric_pins slow]]
}

# ------------------------------------------------------------------
#  Hold
# ------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
connect_supplies

estimate_timing -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max
hold_buffer_share

save_stage $stage
