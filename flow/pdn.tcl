# ------------------------------------------------------------------
#  pdn.tcl   Power grid, region budget and bump feed points
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 2_scan_swap
read_timing
set block [ord::get_db_block]

set core_bottom $core_margin_y
set core_top    [expr {$core_margin_y + $core_height}]

# ------------------------------------------------------------------
#  Power budget by region
# ------------------------------------------------------------------

# Macros as sign-off charges them: the specification's figure for each
# macro on top of the Liberty energy of its clock pins, in mW
set macro_mw {fakeram_256x128 2.0 fakeram_256x64 1.2 fakeregfile_64x64 0.8}

# Logic power from Liberty with every net toggling at half the clock
# rate, clock gates open: the full-rate load the grid is sized for
set_power_activity -global -activity 0.5
report_power > $build_dir/3_pdn_power.rpt
set report [open $build_dir/3_pdn_power.rpt]
set text [read $report]
close $report
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_w
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> liberty_macro_w
set logic_mw [expr {1000.0 * ($total_w - $liberty_macro_w)}]

set clock_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        incr clock_pins
      }
    }
  }
}
set clock_pin_mw [expr {1000.0 * $liberty_macro_w / $clock_pins}]

# Regions: the FIFO row, the rest of the north band, and the south
# with the table row
set fifo_left  1e9
set fifo_right 0.0
set fifo_bottom 1e9
set fifo_top   0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set fifo_left   [expr {min($fifo_left,   [ord::dbu_to_microns [$box xMin]] - $macro_halo)}]
    set fifo_right  [expr {max($fifo_right,  [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
    set fifo_bottom [expr {min($fifo_bottom, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}]
    set fifo_top    [expr {max($fifo_top,    [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
  }
}
set lanes_bottom [expr {$core_top - $north_band}]
set core_left    $core_margin_x
set core_right   [expr {$core_margin_x + $core_width}]
set regions [list \
  band  $core_left $lanes_bottom $core_right $core_top \
  fifo  $fifo_left $fifo_bottom  $fifo_right $fifo_top \
  south $core_left $core_bottom  $core_right $lanes_bottom]

proc region_of {x y} {
  lassign [lrange $::regions 6 9] left bottom right top
  if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
    return fifo
  }
  expr {$y >= $::lanes_bottom ? "band" : "south"}
}

# Macros load their region; the rest of each region is free for cells
set load {band 0.0 fifo 0.0 south 0.0}
set free {}
foreach {region left bottom right top} $regions {
  dict set free $region [expr {($right - $left) * ($top - $bottom)}]
}
dict set free band [expr {[dict get $free band] - [dict get $free fifo]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set region [region_of $x $y]
  set pins [expr {[$master getName] eq "fakeregfile_64x64" ? 2 : 1}]
  set mw [expr {[dict get $macro_mw [$master getName]] + $pins * $clock_pin_mw}]
  dict set load $region [expr {[dict get $load $region] + $mw}]
  dict set free $region [expr {[dict get $free $region] - [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Logic by cell area of its units: the datapath units spread over the
# free area of the north band, FIFO row and lanes alike, and the other
# units over the south
set north_cells 0.0
set all_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp $north_units [$inst getName]]} {
    set north_cells [expr {$north_cells + $cell_area}]
  }
  set all_cells [expr {$all_cells + $cell_area}]
}
set north_mw [expr {$logic_mw * $north_cells / $all_cells}]
set north_free [expr {[dict get $free band] + [dict get $free fifo]}]
dict set load south [expr {[dict get $load south] + $logic_mw - $north_mw}]
foreach region {band fifo} {
  dict set load $region [expr {[dict get $load $region] + $north_mw * [dict get $free $region] / $north_free}]
}

set region_area [dict create]
foreach {region left bottom right top} $regions {
  dict set region_area $region [expr {($right - $left) * ($top - $bottom)}]
}
dict set region_area band [expr {[dict get $region_area band] - [dict get $region_area fifo]}]
set budget {}
foreach region {band fifo south} {
  set mw [dict get $load $region]
  set density [expr {$mw / [dict get $region_area $region] * 1e3}]
  dict set budget $region $density
  puts [format "Power budget: %-5s %8.0f um2  %6.2f mW  %5.2f W/mm2" \
    $region [dict get $region_area $region] $mw $density]
}

# ------------------------------------------------------------------
#  Grid
# ------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sets of the specification's grid table, VDD and VSS alternating
# at half the pitch. The FIFO row, at over ten times the density of the
# band, takes wide M5 and dense M7 over its macros; the south row, with
# few horizontal signals, takes dense M6.
# Against the north edge, the FIFO row stood halfway between two VDD
# bumps of the top row and as far between two VSS bumps, and layout run
# 28 dropped 2.53 % there at 153 mW. M7, with 8 % of its tracks in use,
# is twice as dense as before, and M6 in the band a third denser; M6 at
# twice the density left global routing short of tracks in the band
# (runs 33 and 35). Over the FIFO row's columns M5 is doubled too, which
# feeds the rails of the rows above the macros, where the FIFO grid
# ends.
#                   layer  width  pitch
set base_straps    {M5     0.408  5.376
                    M7     0.544  2.560
                    M8     0.480  1.120
                    M9     0.480  1.120}
set south_m6       {M6     0.544  2.688}
set band_m6        {M6     0.416  4.800}
set fifo_straps    {M5     0.984  3.264
                    M7     0.544  1.280}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width pitch} $base_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
}

# M5 over the FIFO row's columns: a second set between the base straps
lassign $base_straps layer width pitch
set first [expr {int(($fifo_left - $core_left) / $pitch)}]
set last  [expr {int(ceil(($fifo_right - $core_left) / $pitch))}]
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
  -offset [expr {$pitch / 2.0 + $pitch * $first}] -number_of_straps [expr {$last - $first}]

# M6 by region, a whole number of pitches each side of the band's edge
foreach {straps bottom top} [list $south_m6 $core_bottom $lanes_bottom $band_m6 $lanes_bottom $core_top] {
  lassign $straps layer width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -offset [expr {$bottom - $core_bottom + $pitch / 4.0}] \
    -number_of_straps [expr {int(($top - $bottom) / $pitch)}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's M6 to M7 arrays stand closer than the via spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# And the M8 to M9 arrays break the wire rules without a wider cut pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# FIFO macros: their own straps over each macro, joined to the core
# grid. The grid ends at the macro's top edge: with the halo there, the
# core straps stopped short of the lowest rail of the rows above, which
# then drew 30 mV along its length when the row stood at the north
# edge.
define_pdn_grid -name fifo -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo 0.0]
foreach {layer width pitch} $fifo_straps {
  add_pdn_stripe -grid fifo -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
}
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid fifo -layers {M7 M8}

# Table macros: supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
#  Bump feed points
# ------------------------------------------------------------------

# Bumps on a pitch grid centred on the die, VDD and VSS alternating
# like a checkerboard. Each bump's pad feeds the top straps of its net
# that it covers, at points along the strap.
set bump_layer [lindex $supply_layers end]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set half_pad [expr {$bump_pad / 2.0}]
set columns  [expr {int(($centre_x - $half_pad) / $bump_pitch)}]
set rows     [expr {int(($centre_y - $half_pad) / $bump_pitch)}]

set top_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} {
        continue
      }
      dict lappend top_straps $net_name [list \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

set sources {VDD {} VSS {}}
set bumps 0
for {set i -$columns} {$i <= $columns} {incr i} {
  for {set j -$rows} {$j <= $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$centre_x + $i * $bump_pitch}]
    set bump_y [expr {$centre_y + $j * $bump_pitch}]
    set fed 0
    foreach strap [dict get $top_straps $net_name] {
      lassign $strap x bottom top
      if {abs($x - $bump_x) > $half_pad} {
        continue
      }
      for {set y [expr {$bump_y - $half_pad}]} {$y <= $bump_y + $half_pad} {set y [expr {$y + $bump_feed_step}]} {
        if {$y >= $bottom && $y <= $top} {
          dict lappend sources $net_name [list $x $y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error "Bump at $bump_x $bump_y covers no $net_name strap"
    }
    incr bumps
  }
}

# Sign-off's sources, and the same points for the grid estimate after
# placement
set toml [open $power_sources.tmp w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  set vsrc [open $build_dir/$net_name.vsrc w]
  foreach point [dict get $sources $net_name] {
    lassign $point x y
    lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x $y]
    puts $vsrc [format "%.3f, %.3f, 0.4, %.2f" $x $y [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]]
  }
  close $vsrc
  puts $toml "sources.$net_name = \["
  puts $toml "  [join $points ",\n  "]"
  puts $toml "\]"
}
close $toml
file rename -force $power_sources.tmp $power_sources
puts "Bumps: $bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

save_stage 3_pdn
