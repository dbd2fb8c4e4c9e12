# ------------------------------------------------------------------
#  clocks.tcl   Clock queries and repair steps shared by stages
# ------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers, inverters and
# clock gates; every step-th of them
proc sinks_below {net step} {
  set pins {}
  set frontier [list $net]
  set count 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          if {[incr count] % $step == 0} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $pins
}

# Mean rising clock arrival at pins, midway between early and late, as
# sign-off takes it
proc arrival_of {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Registers of the core tree whose clock comes more than the limit before
# the registers' mean at SS get a buffer before their clock pins, one leaf
# net at a time. Returns the nets whose loads changed.
proc delay_early_registers {core_root limit cell} {
  set register_pins [sinks_below $core_root 1]
  set register_mean [mean_arrival $register_pins slow]
  set early_nets [dict create]
  foreach pin $register_pins {
    if {[arrival_of $pin slow] < $register_mean - $limit} {
      dict lappend early_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  set count 0
  set changed {}
  dict for {net pins} $early_nets {
    set early [expr {$register_mean - [mean_arrival $pins slow]}]
    set onward [find_timing_paths -from [get_pins $pins] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $onward] > 0} {
      set slack [get_property [lindex $onward 0] slack]
      if {$slack < $::early_register_setup_keep + $::early_register_setup_delay} {
        puts [format "Early registers on %s: %d, %.1f ps before the mean at SS, kept: %.1f ps of setup onward" \
          $net [llength $pins] $early $slack]
        dict unset early_nets $net
        continue
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name early_delay -net_name early_delay
    lappend changed $net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr count [llength $pins]
    puts [format "Early registers on %s: %d, %.1f ps before the mean at SS" $net [llength $pins] $early]
  }
  puts [format "Early registers: %d on %d leaf nets, more than %.0f ps before the mean of %.1f ps" \
    $count [dict size $early_nets] $limit $register_mean]
  set_dont_touch [get_cells -quiet early_delay*]
  return [lsort -unique $changed]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [lindex $pins 0] and the others"
  }
  expr {$sum / $count}
}

proc spread_of {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc report_branch {when register_pins sram_pins} {
  foreach corner {slow fast} {
    set registers [mean_arrival $register_pins $corner]
    set macros    [mean_arrival $sram_pins $corner]
    puts [format "SRAM branch %s, %s: registers %.1f ps, macros %.1f ps (spread %.1f), lead %.1f ps" \
      $when $corner $registers $macros [spread_of $sram_pins $corner] [expr {$registers - $macros}]]
  }
}

# Hold cells by the names that hold repair gives them
proc hold_buffer_share {} {
  set hold 0.0
  set all 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set all [expr {$all + $area}]
    if {[regexp {^(eco_)?hold} [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "Hold buffers: %d cells, %.1f um2, %.2f %% of cell area" $count $hold [expr {100.0 * $hold / $all}]]
}

# Design repair of the nets that the func constraints hold constant,
# with margins for the routes still to come
proc test_net_repair {estimate} {
  unset_case_analysis [get_ports $::case_ports]
  estimate_parasitics $estimate
  repair_design -slew_margin $::test_net_margin -cap_margin $::test_net_margin
  estimate_parasitics $estimate
  read_mode_sdc
}
