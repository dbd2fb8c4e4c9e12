# ------------------------------------------------------------------
#  views.tcl   Hand-off views of the routed block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set view      $::env(VIEW)
set view_file $::env(VIEW_FILE)
set process   [string toupper $::env(VIEW_PROCESS)]
file delete -force $view_file.tmp

# One corner a session, macros typical, because with several corners
# loaded the fast model can take the slow corner's clock-to-output.
# The mode constraints are written from all three corners at once.
set ::clock_tree_built 1
if {$view eq "sdc"} {
  load_stage txe_final {slow typical fast}
} else {
  set liberty_files [corner_libraries $process]
  load_stage txe_final
}
set block [ord::get_db_block]

# Worst slack of one corner
proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of each port group, and the clock reconvergence term that
# the required time of its worst path takes from the port's reference
# register (positive for setup, negative for hold)
proc port_figures {figures label} {
  foreach {name patterns direction} {
    streams_in   {pay_* seg_*}          input
    streams_out  {pay_* seg_*}          output
    requests_in  {desc_* rtx_* dma_*}   input
    requests_out {desc_* rtx_* dma_*}   output
    bus_in       {ahb_*}                input
    bus_out      {ahb_*}                output
  } {
    set ports [get_ports $patterns -filter "direction == $direction"]
    set side  [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no $check path at the $name ports"
      }
      set slack [get_property [lindex $paths 0] slack]
      with_output_to_variable text {report_checks $side $ports -path_delay $delay -digits 6}
      if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> reconvergence]
          || ![regexp {(-?[0-9.]+)\s+slack} $text -> reported] || abs($reported - $slack) > 0.01} {
        error "no clock reconvergence term read for the $check path at the $name ports: $text"
      }
      if {$direction eq "output"} {
        set reference [get_full_name [get_property [lindex $paths 0] endpoint_clock_pin]]
        if {$reference ni $::reference_pins} {
          error "the $check path at the $name ports counts from $reference, not from [join $::reference_pins { or }]"
        }
      }
      puts $figures "$label $check $name $slack"
      puts $figures "reconvergence $label $check $name $reconvergence"
    }
  }
}

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

# Rise and fall arrivals, early and late, at each output port
proc output_arrivals {} {
  set arrivals {}
  foreach port [get_ports * -filter "direction == output"] {
    with_output_to_variable text {report_arrival -digits 6 $port}
    foreach {all clock times} [regexp -all -inline {\((\S+) \^\) r (\S+:\S+ f \S+:\S+)} $text] {
      dict set arrivals [get_name $port] $clock [string map {: " " "f " ""} $times]
    }
  }
  return $arrivals
}

# ------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------

# Each layer in use is blocked over the whole die. Signals fill M1 to M7
# and the supply straps M8 and M9 everywhere, so the shapes would leave
# no usable track, and the parent routes nothing over the block.
if {$view eq "lef"} {
  set tech       [ord::get_db_tech]
  set bump_layer [$tech findLayer [lindex $supply_layers end]]
  set die        [$block getDieArea]
  set centre_x   [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y   [expr {([$die yMin] + [$die yMax]) / 2}]
  set pitch      [ord::microns_to_dbu $bump_pitch]
  set half_pad   [ord::microns_to_dbu [expr {$bump_pad / 2.0}]]
  set columns    [expr {int(($die_width / 2.0 - $bump_pad / 2.0) / $bump_pitch)}]
  set rows       [expr {int(($die_height / 2.0 - $bump_pad / 2.0) / $bump_pitch)}]

  # The supply pins are the pieces of the net's M9 straps under each of
  # its bump pads, one port a bump, where the grid stage put the feed
  # points. The whole straps would let the parent connect anywhere.
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $bump_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }

    for {set i -$columns} {$i <= $columns} {incr i} {
      for {set j -$rows} {$j <= $rows} {incr j} {
        if {(($i + $j) % 2 == 0) != ($net_name eq "VDD")} {
          continue
        }
        set bump_x [expr {$centre_x + $i * $pitch}]
        set bump_y [expr {$centre_y + $j * $pitch}]
        set bpin   [odb::dbBPin_create $bterm]
        set pieces 0
        foreach strap $straps {
          lassign $strap x_min y_min x_max y_max
          set bottom [expr {max($y_min, $bump_y - $half_pad)}]
          set top    [expr {min($y_max, $bump_y + $half_pad)}]
          if {abs(($x_min + $x_max) / 2 - $bump_x) > $half_pad || $top <= $bottom} {
            continue
          }
          odb::dbBox_create $bpin $bump_layer $x_min $bottom $x_max $top
          incr pieces
        }
        if {$pieces == 0} {
          error "no $net_name strap under the bump at [ord::dbu_to_microns $bump_x] [ord::dbu_to_microns $bump_y]"
        }
        $bpin setPlacementStatus FIRM
      }
    }
    puts "LEF $net_name: [llength [$bterm getBPins]] bump ports"
  }

  write_abstract_lef -bloat_occupied_layers $view_file.tmp
}

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# The layout's own SPEF, in the extraction that sign-off and the flow's
# final timing read (scripts/extract.tcl). The kit has a single RC model,
# so the three corners carry the same values. A comment after the header
# line names the corner and rules.
if {$view eq "spef"} {
  set rules  $platform_dir/rcx_patterns.rules
  set raw    [open $build_dir/txe_final.spef]
  set output [open $view_file.tmp w]
  puts $output [gets $raw]
  puts $output "// corner $process, RC from [file tail $rules], the kit's only RC model"
  fcopy $raw $output
  close $raw
  close $output
}

# ------------------------------------------------------------------
#  Timing model
# ------------------------------------------------------------------

# The constraints are the func file without set_driving_cell, as
# views.mk derives them
if {$view eq "liberty"} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $sdc_file
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name txe_[string tolower $process] -cell_name $design \
    $view_file.raw

  # Port budgets count from the register that the constraints chose
  # for each clock, at its derated arrival
  set figures [open $::env(VIEW_FIGURES).tmp w]
  set reference_pins {}
  set references     {}
  foreach clock {core_clk fabric_clk} {
    with_output_to_variable text {report_clock_min_period -clocks $clock}
    if {![regexp {period_min = ([-0-9.]+)} $text -> period]} {
      error "no minimum period of $clock: $text"
    }
    puts $figures "min_period $clock $period"
    puts $figures "mean_arrival $clock [mean_clock_arrival $clock]"

    set words [at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} {
      error "$clock has no reference register: $words"
    }
    set pin [lindex $words end]
    lappend reference_pins [get_full_name $pin]
    dict set references $clock $pin
    lassign [rising_arrival $clock $pin] early late
    dict set derated_references $clock [list $early $late]
    puts $figures "reference $clock early $early"
    puts $figures "reference $clock late $late"
  }

  # Ports with the constraints' derates, then without any. The delay
  # arcs are scaled by the ratio of the two arrivals at their pins.
  port_figures $figures derated
  set derated [output_arrivals]
  unset_timing_derate
  port_figures $figures nominal
  set nominal [output_arrivals]
  dict for {clock pin} $references {
    dict set nominal_references $clock [rising_arrival $clock $pin]
  }
  close $figures
  file rename -force $::env(VIEW_FIGURES).tmp $::env(VIEW_FIGURES)

  # The writer computes the setup, hold, period and pulse width checks
  # with the derates, but its clock-to-output and clock tree delays
  # without them (the tables are the same with the derates unset), so
  # those are scaled here. The parent then applies no derate of its own
  # to the cell: a factor on a check arc would scale the difference of
  # a late data and an early clock delay, which no factor reproduces.
  set raw    [open $view_file.raw]
  set output [open $view_file.tmp w]
  puts $output [gets $raw]
  puts $output "/* Every arc carries the derates of the func constraints: the setup and hold"
  puts $output "   checks, and the clock-to-output and clock tree delays, late in the plain"
  puts $output "   groups and early in those with an sdf_cond. Apply no further derate to"
  puts $output "   this cell. The block's port budgets count from these registers, at their"
  puts $output "   derated arrivals at corner $process:"
  dict for {clock pin} $references {
    lassign [dict get $derated_references $clock] early late
    puts $output [format "     %-10s %s, %.1f ps early, %.1f ps late" $clock [get_full_name $pin] $early $late]
  }
  puts $output "   Estimate: the 24 SRAM macros have a typical-only view, which serves corner"
  puts $output "   $process, and the func constraints derate it by 10%. Every path through a"
  puts $output "   macro, and so the minimum period, is an estimate. Written from the func"
  puts $output "   constraints without set_driving_cell, on the extracted layout. */"

  set early_note 0
  set pin        ""
  set scale      1.0
  set scaled     0
  while {[gets $raw line] >= 0} {
    if {[string match {*Early times stand in the groups with an sdf_cond.*} $line]} {
      set early_note 1
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set scale 1.0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      lassign {"" "" 1 1.0} related type late scale
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      set late 0
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
      set scale 1.0
      if {$table in {cell_rise cell_fall}} {
        set edge [expr {$table eq "cell_rise" ? 0 : 2}]
        if {$type eq "rising_edge"} {
          if {![dict exists $derated $pin $related] || ![dict exists $nominal $pin $related]} {
            error "no arrival of $related at $pin to derate its model arc"
          }
          set side [expr {$edge + $late}]
          set scale [expr {[lindex [dict get $derated $pin $related] $side]
                           / [lindex [dict get $nominal $pin $related] $side]}]
        } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
          # The tree has standard cells alone, so the reference register's
          # ratio serves every register and both edges
          set side  [expr {$type eq "max_clock_tree_path" ? 1 : 0}]
          set scale [expr {[lindex [dict get $derated_references $pin] $side]
                           / [lindex [dict get $nominal_references $pin] $side]}]
        } else {
          error "no derate known for the $type arc at $pin"
        }
        incr scaled
      }
    } elseif {$scale != 1.0 && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set line $head[join [lmap number [split $numbers ,] {format %.3f [expr {$number * $scale}]}] ,]$tail
    }
    puts $output $line
  }
  close $raw
  close $output
  file delete $view_file.raw
  if {!$early_note || $scaled == 0} {
    error "the model's delay arcs were not found as expected ($scaled scaled)"
  }
  puts "Liberty: $scaled delay tables derated"
}

# ------------------------------------------------------------------
#  Netlist with supplies
# ------------------------------------------------------------------

# Every instance stays, taps, fill and decap included, because LVS
# compares them with the layout
if {$view eq "netlist"} {
  write_verilog -include_pwr_gnd $view_file.tmp
}

# ------------------------------------------------------------------
#  Mode constraints
# ------------------------------------------------------------------

# The mode's file is read after the tree with the extracted parasitics,
# so every port delay takes its reference register, one for all three
# corners, and the loops of the shift file are unrolled. The worst
# slacks go beside it for the readback.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_spef $::env(VIEW_SPEF)
  read_sdc $sdc_file
  write_sdc -no_timestamp $view_file.raw

  # Own banner and units in place of the writer's stamp
  set raw    [open $view_file.raw]
  set output [open $view_file.tmp w]
  puts $output "# [string repeat - 66]"
  puts $output "#  txe_$mode.sdc   Constraints of the routed block, mode $mode"
  puts $output "# [string repeat - 66]"
  puts $output ""
  puts $output "# Written from [file tail $sdc_file] on the routed layout after the"
  puts $output "# clock tree. Each port delay counts from the register clock pin"
  puts $output "# nearest the mean clock arrival at SS, TT and FF. The reasons for"
  puts $output "# the exceptions and case analysis stand in the source file."
  puts $output "set_units -time ps -capacitance fF"
  while {[gets $raw line] >= 0} {
    if {![regexp {^# (generated-by|libraries):} $line]} {
      puts $output $line
    }
  }
  close $raw
  close $output
  file delete $view_file.raw

  # Worst slacks and mean clock arrivals
  set figures [open $::env(VIEW_FIGURES).tmp w]
  set clocks  [dict get {func {core_clk fabric_clk} shift {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
                         capture {scan_clk}} $mode]
  foreach corner {slow typical fast} {
    puts $figures "setup $corner [worst_slack $corner max]"
    puts $figures "hold $corner [worst_slack $corner min]"
    foreach clock $clocks {
      puts $figures "arrival $clock $corner [mean_clock_arrival $clock $corner]"
    }
  }
  close $figures
  file rename -force $::env(VIEW_FIGURES).tmp $::env(VIEW_FIGURES)
}

# ------------------------------------------------------------------
#  Scan links
# ------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Back from a net through buffers, hold cells and inverters to the
# port or cell output that feeds it
proc trace_back {net} {
  set inverters 0
  set cells     0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list port [[lindex $bterms 0] getName] - $inverters $cells]
      }
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      return [list cell [$inst getName] [[$driver getMTerm] getName] $inverters $cells]
    }
    if {[string match *INV $kind]} {
      incr inverters
    }
    incr cells
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list open - - $inverters $cells]
}

# Each chain pin of the scan cells, lockup latches and output gates,
# traced back, and each scan_out port's driver. scan_def.py builds
# the chains from these links.
if {$view eq "scan"} {
  set output [open $view_file.tmp w]
  puts $output "# instance master pin kind source source_pin inverters cells"
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pins {SI SE CLK}
    } elseif {[string match scan_lockup_* $name]} {
      set pins {D CLK}
    } elseif {[string match scan_out_gate_* $name]} {
      set pins {A B}
    } else {
      continue
    }
    foreach pin $pins {
      puts $output [join [list $name $master $pin {*}[trace_back [[$inst findITerm $pin] getNet]]]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      puts $output [join [list [$bterm getName] port - {*}[trace_back [$bterm getNet]]]]
    }
  }
  close $output
}

if {![file exists $view_file.tmp]} {
  error "no view $view written"
}

file rename -force $view_file.tmp $view_file
