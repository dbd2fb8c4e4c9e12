# ------------------------------------------------------------------
#  route.tcl   Global and detailed routing, repair, antennas, fill
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/clocks.tcl
read_repair_options

set ::clock_tree_built 1
load_stage 9_shift {slow fast}
read_timing
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Signals on M2 to M7 (M1 only inside cells), supplies alone above
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------

set_global_routing_layer_adjustment M2 $route_adjust_m2
set_global_routing_layer_adjustment M3-M7 $route_adjust_upper
global_route -congestion_report_file $build_dir/10_route_congestion.rpt

# Design repair of every net and then of the test nets on the routes,
# setup at SS, then hold at FF for what they moved. Design repair after
# the setup repair, in layout run 13, cost 88 ps of setup. Setup repair
# changes only the cells of failing paths: sizing every cell again
# resized 12,635 cells in release 1.1, most on paths that met.
estimate_timing -global_routing
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
test_net_repair -global_routing
repair_input_margin $input_setup_margin
repair_timing -setup -setup_margin 0 {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
repair_input_margin 0
set_dont_use $dont_use_cells
detailed_placement
check_placement
connect_supplies

global_route -congestion_report_file $build_dir/10_route_congestion.rpt
estimate_timing -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  > $build_dir/10_global_route_timing.rpt

# ------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------

# The router stays off M1 and reaches the pins by VIA12 from M2: its M1
# jogs over a pin's own V0 broke V0.M1.AUX.3 in layout runs 16 and 19
detailed_route \
  -output_drc           $build_dir/10_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      64

# Setup and slew on the extracted routes, func at SS, with the router's
# own repair (tools/README.rst): the nets it changes are routed and
# extracted again, and rounds that lose are taken back. Hold stays with
# the ECO, which times every mode and corner.
if {![info exists ::env(PNR_ROUTED_REPAIR)] || ![file readable $::env(PNR_ROUTED_REPAIR)]} {
  error "PNR_ROUTED_REPAIR names no readable script of the routed repair"
}
via_resistances
repair_input_margin $input_setup_margin
source $::env(PNR_ROUTED_REPAIR)
repair_input_margin 0
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_check_types -max_slew -violators

# ------------------------------------------------------------------
#  Early registers
# ------------------------------------------------------------------

# Registers clocked far before the mean get a buffer before their clock
# pins, judged on sign-off's extraction of the routes, and the nets that
# changed are routed again. Estimates do not find them: the
# configuration's and the context memories' output registers read 16 to
# 19 ps early after the tree and on the global routes, and 26 to 28 ps
# early on the extracted routes, where they set the core skew at 63.8 ps
# (layout runs 58 to 60).
set core_root [[[$block findInst u_test.u_core_mux.u_select] findITerm Y] getNet]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
read_signoff_extraction 10_route_early
global_route -start_incremental
set early_changed [delay_early_registers $core_root $early_register_limit $early_register_cell]
if {[llength $early_changed] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $early_changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "early register net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $early_changed] > 0} {
  detailed_route \
    -output_drc           $build_dir/10_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_end_iter      64
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_worst_slack -max
}

# ASAP7 has no antenna rules, so this finds nothing; it runs for kits
# that have them
check_antennas

# ------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_placement

detailed_route -check_only -output_drc $build_dir/10_route_drc.rpt
check_m1_wires
save_stage 10_route
