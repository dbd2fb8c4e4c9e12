# ------------------------------------------------------------------
#  pins.tcl   Port sides and order from the data flow
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Ports of the given name patterns, bus by bus in netlist order and
# each bus in ascending bit order
proc ports_in_order {patterns} {
  set buses {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    if {$bit eq ""} {
      set bit 0
    }
    dict lappend buses $bus [list $bit $name]
  }
  set ordered {}
  foreach pattern $patterns {
    dict for {bus bits} $buses {
      if {[string match $pattern $bus]} {
        foreach bit [lsort -integer -index 0 $bits] {
          lappend ordered [lindex $bit 1]
        }
        dict unset buses $bus
      }
    }
  }
  return $ordered
}

# Centre of the nearest track of a layer, across its direction
proc snap_to_track {layer position} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $position]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

set placed_pins [dict create]

proc place_row {names layer edge start step} {
  set position $start
  foreach name $names {
    set track [snap_to_track $layer $position]
    switch $edge {
      north {set location [list $track $::die_height]}
      south {set location [list $track 0]}
      east  {set location [list $::die_width $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set ::placed_pins $name 1
    set position [expr {$position + $step}]
  }
}

# ------------------------------------------------------------------
#  North: descriptors, payload in, segments out; core_clk at centre
# ------------------------------------------------------------------

# The transport engine's frozen order, bus by bus from west to east
set north [ports_in_order {desc_valid desc_ready desc_data pay_tvalid pay_tready pay_tdata pay_tkeep
                           pay_tlast seg_tvalid seg_tready seg_tdata seg_tkeep seg_tlast seg_tid seg_tuser}]
set centre_x    [expr {$die_width / 2.0}]
set north_span  [expr {$die_width - 2 * $pin_edge_margin - 2 * $clock_pin_gap}]
set north_step  [expr {$north_span / ([llength $north] - 1)}]

# The pitch runs on across the clock's gap, so bit order is unbroken
set west_of_clock {}
set east_of_clock {}
foreach name $north {
  set x [expr {$pin_edge_margin + [llength $west_of_clock] * $north_step}]
  if {$x < $centre_x - $clock_pin_gap && [llength $east_of_clock] == 0} {
    lappend west_of_clock $name
  } else {
    lappend east_of_clock $name
  }
}
place_row $west_of_clock $pin_layer_north north $pin_edge_margin $north_step
place_row $east_of_clock $pin_layer_north north \
  [expr {$pin_edge_margin + [llength $west_of_clock] * $north_step + 2 * $clock_pin_gap}] \
  $north_step
place_row {core_clk} $pin_layer_north north $centre_x 0

# ------------------------------------------------------------------
#  East: retransmit requests low, DMA requests high
# ------------------------------------------------------------------

# The table macro row fills the south of the east edge
set east        [ports_in_order {rtx_* dma_*}]
set east_bottom [expr {$core_margin_y + $ram_height + 4.0}]
set east_top    [expr {$die_height - $pin_edge_margin}]
set east_step   [expr {($east_top - $east_bottom) / ([llength $east] - 1)}]
place_row $east $pin_layer_east east $east_bottom $east_step

# ------------------------------------------------------------------
#  South: bus, scan and test, clocks and resets, over the row's gap
# ------------------------------------------------------------------

# The logic behind these pins stands in the gap of the table row, so
# the pins close up over it rather than send wires along the die edge
set south [ports_in_order {ahb_* scan_in scan_out test_mode scan_en
                           fabric_clk scan_clk core_rst_n fabric_rst_n}]
set track_pitch 0.048
set south_room  [expr {$gap_right - $gap_left - 2 * $macro_halo}]
set south_step  [expr {min(0.864, floor($south_room / ([llength $south] - 1) / $track_pitch) * $track_pitch)}]
set south_start [expr {($gap_left + $gap_right) / 2.0 - ([llength $south] - 1) * $south_step / 2.0}]
place_row $south $pin_layer_south south $south_start $south_step

# Every port has a side
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports without a side: [lrange $unplaced 0 9]"
}
puts [format "Pins: %d north at %.3f um, %d east, %d south" \
  [llength $north] $north_step [llength $east] [llength $south]]
