# ------------------------------------------------------------------
#  macros.tcl   FIFO row in the north band, table row south
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Macros of one master inside one unit, in the order of their first
# index (slice, slot, bank)
proc find_macros {master owner} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [regexp "^${owner}\[./\]" $name]} {
      if {![regexp {\[(\d+)\]} $name -> index]} {
        set index 0
      }
      lappend found [list $index $name $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    error "Found [llength $insts] $what macros, expected $count"
  }
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set payq  [find_macros fakeregfile_64x64 u_payq]
set chunk [find_macros fakeram_256x128 u_chunk]
set hdr   [find_macros fakeram_256x128 u_intake]
set frag  [find_macros fakeram_256x128 u_locate]
set ctx   [find_macros fakeram_256x64 u_intake]
expect_count $payq  8 PAYQ
expect_count $chunk 8 CHUNK
expect_count $hdr   2 HDR
expect_count $frag  4 FRAG
expect_count $ctx   2 CTX

set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_margin_x + $core_width}]
set core_top    [expr {$core_margin_y + $core_height}]

# ------------------------------------------------------------------
#  Payload FIFO row
# ------------------------------------------------------------------

# Against the north edge, each slice macro sits centred under its 64
# payload pins, just below the band of payload input registers. On the
# bump row, the row is centred on the top row of bumps and each slice
# stands under the pins of the slice west of it, slice 0 one slice pitch
# west of its own. Against the north edge, six macros stood between two
# VDD bumps and every one above the last bump row, and sign-off read
# 2.33 % of static drop there (layout run 37). The east end stays clear
# of the die's busiest vertical cut, at x = 138 to 143 um over CHUNK 6:
# a macro there left global routing short of tracks across it. The pins
# of each macro face west.
set centres {}
foreach slice {0 1 2 3 4 5 6 7} {
  set xs {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    set bbox [[$block findBTerm "pay_tdata\[$bit\]"] getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  }
  lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
if {$payq_row eq "north_edge"} {
  set payq_y [expr {$core_top - $payq_reg_band - $rf_height}]
  foreach inst $payq slice_centre $centres {
    place_fixed $inst [expr {$slice_centre - $rf_width / 2.0}] $payq_y R0
  }
} else {
  set slice_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  set bump_row_y  [expr {$die_height / 2.0 + int(($die_height / 2.0 - $bump_pad / 2.0) / $bump_pitch) * $bump_pitch}]
  set payq_y      [expr {$bump_row_y - $rf_height / 2.0}]
  foreach inst $payq slice_centre $centres {
    place_fixed $inst [expr {$slice_centre - $slice_pitch - $rf_width / 2.0}] $payq_y R0
  }
}

# ------------------------------------------------------------------
#  Table row along the south edge
# ------------------------------------------------------------------

# Pairs face each other across one pin channel: the west macro is
# mirrored so that its pins, on the left edge in R0, look east.
proc place_pairs {macros x} {
  foreach {west east} $macros {
    place_fixed $west $x $::core_bottom MY
    place_fixed $east [expr {$x + $::ram_width + $::pin_channel}] $::core_bottom R0
    set x [expr {$x + $::pair_width}]
  }
  return $x
}

if {$hdr_in_row} {
  place_pairs [concat $chunk $hdr] $core_left
} else {
  place_pairs $chunk $core_left
  # Just south of the lanes, or on the row where the core is too low
  set lanes_bottom [expr {$core_top - $north_band}]
  set hdr_y        [expr {max($core_bottom + $ram_height + 2 * $macro_halo,
                              $lanes_bottom - 2 * $macro_halo - $ram_width)}]
  set centre_x     [expr {$core_left + $core_width / 2.0}]
  place_fixed [lindex $hdr 0] [expr {$centre_x - $pin_channel / 2.0 - $ram_height}] $hdr_y R90
  place_fixed [lindex $hdr 1] [expr {$centre_x + $pin_channel / 2.0}] $hdr_y R90
}

set ctx_x [place_pairs $frag $gap_right]
place_fixed [lindex $ctx 0] [expr {$ctx_x + $pin_channel}] $core_bottom R0
# The upper CTX stands one halo clear of the lower: abutting, its
# lowest pin could be reached only across the other's blockage
place_fixed [lindex $ctx 1] [expr {$ctx_x + $pin_channel}] [expr {$core_bottom + $ctx_height + $macro_halo}] R0

puts [format "Macros: gap %.2f to %.2f um in the table row, HDR %s" $gap_left $gap_right \
  [expr {$hdr_in_row ? "in the row" : "R90 at the centre"}]]
