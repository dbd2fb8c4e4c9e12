# ------------------------------------------------------------------
#  eco.tcl   Hold cells and rerouting on the routed layout
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/clocks.tcl

set ::clock_tree_built 1
load_stage 10_route {slow fast}
read_timing
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
#  Hold misses of every mode and corner
# ------------------------------------------------------------------

# Each endpoint takes its smallest hold and setup slack over the
# extracted sessions
set hold  [dict create]
set setup [dict create]
foreach file [glob $build_dir/eco_hold_*.txt] {
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "$file: unparsed line: $line"
    }
    lassign $line pin hold_slack setup_slack
    if {![dict exists $hold $pin] || $hold_slack < [dict get $hold $pin]} {
      dict set hold $pin $hold_slack
    }
    if {![dict exists $setup $pin] || $setup_slack < [dict get $setup $pin]} {
      dict set setup $pin $setup_slack
    }
  }
  close $input
}

# Cells for the hold still wanted at the fast corner, as many as the
# setup slack leaves room for at the slow one
set edits {}
set left_out {}
dict for {pin hold_slack} $hold {
  set cells [expr {int(ceil(($eco_hold_margin - $hold_slack) / $eco_cell_fast))}]
  set room  [expr {int(floor(([dict get $setup $pin] - $eco_setup_keep) / $eco_cell_slow))}]
  if {$room < $cells} {
    lappend left_out "$pin hold $hold_slack setup [dict get $setup $pin]"
    set cells $room
  }
  if {$cells > 0} {
    lappend edits $pin $cells
  }
}
puts "ECO hold: [dict size $hold] endpoints, [expr {[llength $edits] / 2}] edited, [llength $left_out] short of room"
foreach entry $left_out {
  puts "  short of room: $entry"
}

# ------------------------------------------------------------------
#  Drivers of pins over the slew limit
# ------------------------------------------------------------------

# The drivers are reported, not edited. A buffer before their loads, and
# resizing them in place, each left the router with about 8,000
# violations on the databases of layout runs 12 and 15.
set drivers [dict create]
foreach file [glob $build_dir/eco_slew_*.txt] {
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
      error "$file: unparsed line: $line"
    }
    lassign $line pin slew driver setup_slack
    dict set drivers $driver 1
  }
  close $input
}
puts "ECO slew: [dict size $drivers] drivers of pins over $eco_slew_limit ps, left as they are"

# ------------------------------------------------------------------
#  Nets of the last router violations
# ------------------------------------------------------------------

set report [open $build_dir/10_route_drc.rpt]
set names {}
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
  lappend names $name
}
close $report
set names [lsort -unique $names]
puts "ECO nets: [llength $names] $names"

# ------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

unset_dont_use $hold_cells
foreach {pin cells} $edits {
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] \
      -buffer_name eco_hold_ -net_name eco_hold_
  }
}

# Only the new cells move
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
connect_supplies
puts "ECO cells: [llength $added]"

# The nets of new cells, and those the check named, are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend names [$net getName]
    }
  }
}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route \
  -output_drc           $build_dir/11_eco_route_drc.rpt \
  -bottom_routing_layer M1 \
  -top_routing_layer    M7 \
  -droute_end_iter      64

filler_placement $fill_cells
connect_supplies
check_placement

detailed_route -check_only -output_drc $build_dir/11_eco_drc.rpt
save_stage 11_eco
