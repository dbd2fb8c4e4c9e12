# ------------------------------------------------------------------
#  cts.tcl   Clock trees, SRAM branch and timing repair
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/clocks.tcl
read_repair_options

load_stage 6_place {slow fast}
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------
#  Root muxes at the die centre
# ------------------------------------------------------------------

# The core mux and its select inverter at the centre, the fabric mux a
# few rows below, where both trees start beside the test unit
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
foreach {name dx dy} {u_test.u_core_mux.u_select       0.0  0.0
                      u_test.u_core_mux.u_select_inv   1.5  0.0
                      u_test.u_fabric_mux.u_select     0.0 -1.08
                      u_test.u_fabric_mux.u_select_inv 1.5 -1.08} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu [expr {$centre_x + $dx}]] [ord::microns_to_dbu [expr {$centre_y + $dy}]]
  $inst setPlacementStatus PLACED
}

# The shift-phase counter's registers are the only registers clocked
# straight from scan_clk, whose trunk ends at the muxes: beside them. Left
# where their decode drew them (run 28: 95 um away), their clock wire
# reached 64.5 ps of slew in the test modes.
set phase_registers {}
foreach iterm [[$block findNet scan_clk] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend phase_registers [$iterm getInst]
  }
}
if {[llength $phase_registers] != 2} {
  error "Found [llength $phase_registers] registers on scan_clk, expected the two of the shift-phase counter"
}
foreach inst $phase_registers dy {0.0 0.27} {
  $inst setLocation [ord::microns_to_dbu [expr {$centre_x - 6.0}]] [ord::microns_to_dbu [expr {$centre_y + $dy}]]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach name {u_test.u_core_mux.u_select u_test.u_fabric_mux.u_select} {
  [$block findInst $name] setPlacementStatus FIRM
}

set core_root   [[[$block findInst u_test.u_core_mux.u_select] findITerm Y] getNet]
set fabric_root [[[$block findInst u_test.u_fabric_mux.u_select] findITerm Y] getNet]

# ------------------------------------------------------------------
#  SRAM clock gates off the register tree
# ------------------------------------------------------------------

# Each macro clock pin has a gate of its own in its wrapper. The gates
# leave the root net now and get their own branch once the registers'
# tree stands, so that the tree builder does not balance them with it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend sram_gates [driver_of [$iterm getNet]]
    }
  }
}
set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
set sram_leaves {}
foreach gate $sram_gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne $core_root} {
    error "SRAM gate [$gate getName] is not on the core root net"
  }
  $pin disconnect
  $pin connect $sram_net
  lappend sram_leaves [[$gate findITerm GCLK] getNet]
}

# Each gate to the row nearest its macro's clock pin. The pin channels
# hold no rows, so a pin low on the stacked CTX macros stays far from
# its gate: a stronger gate drives that wire.
set pin_places {}
foreach leaf $sram_leaves {
  foreach iterm [$leaf getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set gate [driver_of $leaf]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend pin_places $gate $x $y
    }
  }
}
detailed_placement
set strong_gate [[ord::get_db] findMaster $sram_far_gate]
foreach {gate x y} $pin_places {
  lassign [$gate getLocation] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) > [ord::microns_to_dbu $sram_far_pin]} {
    $gate swapMaster $strong_gate
  }
}
detailed_placement
puts "SRAM branch: [llength $sram_gates] gates off the register tree"

# ------------------------------------------------------------------
#  Register trees
# ------------------------------------------------------------------

# Clock wires on M5, whose resistance is a third of the platform's
# default estimate for clocks
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -buf_list    $clock_buffers \
  -root_buf    $clock_root_buffer \
  -max_slew    $clock_max_slew \
  -max_skew    $clock_max_skew

# scan_clk is held in func mode, so its trunk from the south pin to the
# muxes and the phase counter beside them is buffered by hand: one
# buffer at the pin, one at the centre for the four loads
set scan_loads [lmap iterm [[$block findNet scan_clk] getITerms] {
  expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}]
set scan_pin [[$block findBTerm scan_clk] getBBox]
insert_buffer -buffer_cell $clock_root_buffer -net scan_clk \
  -location [list [ord::dbu_to_microns [$scan_pin xMin]] [expr {$core_margin_y + 1.0}]] \
  -buffer_name scan_clk_pin -net_name scan_clk_trunk
insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $scan_loads] \
  -location [list [expr {$centre_x - 3.0}] $centre_y] \
  -buffer_name scan_clk_centre -net_name scan_clk_centre
connect_supplies
detailed_placement

# ------------------------------------------------------------------
#  SRAM branch
# ------------------------------------------------------------------

# One buffer on the root net drives the branch, which gets a tree of
# its own. Delay cells ahead of that buffer then bring the macro clock
# pins to their lead on the registers' mean.
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clk_root]
$sram_root setLocation [ord::microns_to_dbu [expr {$centre_x + 3.0}]] [ord::microns_to_dbu $centre_y]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $core_root
[$sram_root findITerm Y] connect $sram_net
connect_supplies
detailed_placement

# The gates' own nets are listed too, or long ones stay unbuffered
clock_tree_synthesis \
  -clk_nets    [concat sram_clk [lmap leaf $sram_leaves {$leaf getName}]] \
  -buf_list    $clock_buffers \
  -max_slew    $clock_max_slew \
  -max_skew    $clock_max_skew

estimate_parasitics -placement
set register_pins [sinks_below $core_root 4]
set sram_pins     [macro_clock_pins]
set target        [expr {[mean_arrival $register_pins slow] - $sram_lead}]
set delays 0
while {[mean_arrival $sram_pins slow] < $target - $sram_lead_tolerance && $delays < 16} {
  insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins sram_clk_root/A] \
    -buffer_name sram_delay -net_name sram_delay \
    -location [list [expr {$centre_x + 3.0}] [expr {$centre_y + 0.27 * ($delays + 1)}]]
  incr delays
}
set_dont_touch [get_cells sram_delay*]
detailed_placement
report_branch "after the tree" $register_pins $sram_pins

# ------------------------------------------------------------------
#  Clock gates enabled from ports
# ------------------------------------------------------------------

# A gate high in the tree gets its clock about 100 ps before its own
# registers, while its enable from a port counts from the registers'
# mean. Delay cells before its clock pin move the gate and its registers
# later together: the registers stay inside the tree's spread, and their
# paths onward keep over 50 ps of setup slack (layout run 40).
estimate_parasitics -placement
set port_gate_pins {}
foreach pattern $port_gates {
  foreach cell [get_cells $pattern] {
    lappend port_gate_pins [get_full_name $cell]/CLK
  }
}
if {[llength $port_gate_pins] == 0} {
  error "no clock gate matches $port_gates"
}
foreach pin $port_gate_pins {
  set start [mean_arrival [list $pin] slow]
  set delays 0
  while {[mean_arrival [list $pin] slow] < $start + $port_gate_lag && $delays < 4} {
    insert_buffer -buffer_cell $port_gate_cell -load_pins [get_pins $pin] \
      -buffer_name port_gate_delay -net_name port_gate_delay
    estimate_parasitics -placement
    incr delays
  }
  puts [format "Port gate %s: %d delay cells, clock %.1f ps later at SS" \
    $pin $delays [expr {[mean_arrival [list $pin] slow] - $start}]]
}
set_dont_touch [get_cells port_gate_delay*]
detailed_placement

# ------------------------------------------------------------------
#  Repair with the tree
# ------------------------------------------------------------------

# The port delays count from the registers' mean arrival once the tree
# is built, so the constraints are read again
set ::clock_tree_built 1
estimate_timing -placement

# The clock gates' test enables and the shift decode are constant in
# the func constraints, which leave their wires out of the estimate, so
# design repair would pass them by. The case analysis is lifted and the
# wires estimated again while they are buffered; run 9 left them at up
# to 1.12 ns of slew.
test_net_repair -placement

# Setup repair changes only the cells of failing paths (30,758 cells
# were sized again here in release 1.1, most on paths that met)
repair_input_margin $input_setup_margin
repair_timing -setup -setup_margin 0 {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_input_margin 0
detailed_placement
check_placement
connect_supplies

estimate_timing -placement
report_clock_skew -clock core_clk
report_clock_latency -clock core_clk
report_branch "after repair" $register_pins $sram_pins
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $build_dir/7_cts_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
hold_buffer_share

save_stage 7_cts

# With the tree built, the clock power spreads over its buffers
source $flow_dir/ir.tcl
