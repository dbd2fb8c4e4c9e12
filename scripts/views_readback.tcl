# ------------------------------------------------------------------
#  views_readback.tcl   One hand-off view read back alone
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl

set kind    $::env(READBACK)
set view    $::env(READBACK_VIEW)
set output  $::env(READBACK_OUT)
file delete -force $output.tmp

proc microns {dbu} {
  format %.4f [ord::dbu_to_microns $dbu]
}

# Worst slack of one corner
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of each port group
proc port_figures {output label} {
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
      puts $output "$label $check $name [get_property [lindex $paths 0] slack]"
    }
  }
}

# ------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------

# The technology and the abstract alone; every pin shape and
# obstruction of the macro as the reader holds them
if {$kind eq "lef"} {
  read_lef $tech_lef
  read_lef $view
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $view"
  }

  set dump [open $output.tmp w]
  puts $dump "size [microns [$master getWidth]] [microns [$master getHeight]]"
  puts $dump "class [$master getType]"
  foreach mterm [$master getMTerms] {
    set port 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $dump [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $port \
          [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]]
      }
      incr port
    }
  }
  foreach box [$master getObstructions] {
    puts $dump [join [list obs [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]]
  }
  close $dump
}

# ------------------------------------------------------------------
#  Timing model
# ------------------------------------------------------------------

# The model alone under a wrapper with the ports of the block. Port
# delays follow the budgets of the Design Specification, section 9.3,
# and count as the block's constraints count them: from the reference
# register's derated arrival, late for input setup and output hold and
# early for the other two, with the clock reconvergence term that the
# required time of the block's worst path in the group took. The model
# carries the derates in its arcs, so none is set here.
if {$kind eq "liberty"} {
  read_liberty $view
  set cells [get_lib_cells */$design]
  if {[llength $cells] != 1} {
    error "$view holds [llength $cells] cells named $design"
  }

  set buses {}
  foreach pin [get_lib_pins -of_objects $cells] {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [get_name $pin] -> bus bit
    dict lappend buses $bus [list $bit [get_property $pin direction]]
  }
  set declarations {}
  set connections  {}
  dict for {bus bits} $buses {
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
      lappend declarations "  $direction $bus;"
    } else {
      set high [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 0}]]
      lappend declarations "  $direction \[$high:0\] $bus;"
    }
    lappend connections ".$bus\($bus\)"
  }
  set wrapper_file [file rootname $output]_top.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${design}_top ([join [dict keys $buses] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design u_$design ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${design}_top

  set block_figures {}
  set block [open $::env(READBACK_FIGURES)]
  while {[gets $block line] >= 0} {
    switch [lindex $line 0] {
      reference { dict set block_figures reference [lindex $line 1] [lindex $line 2] [lindex $line 3] }
      reconvergence {
        if {[lindex $line 1] eq "derated"} {
          dict set block_figures reconvergence [lindex $line 2] [lindex $line 3] [lindex $line 4]
        }
      }
    }
  }
  close $block

  create_clock -name core_clk   -period 677.9 [get_ports core_clk]
  create_clock -name fabric_clk -period 2000  [get_ports fabric_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 20 [all_clocks]
  set_clock_uncertainty -hold  8  [all_clocks]
  set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in*}]
  set_load 4  [get_ports {pay_* seg_* desc_* rtx_* dma_*} -filter "direction == output"]
  set_load 10 [get_ports {ahb_* scan_out*} -filter "direction == output"]

  set model [open $output.tmp w]
  foreach clock {core_clk fabric_clk} {
    with_output_to_variable text {report_check_types -min_period -verbose -net $clock}
    if {![regexp {(-?[0-9.]+)\s+min period} $text -> period]} {
      error "no minimum period at $clock in $view: $text"
    }
    puts $model "min_period $clock [expr {abs($period)}]"
  }

  # Port delays
  foreach {name patterns direction clock budget} {
    streams_in   {pay_* seg_*}          input  core_clk   270
    streams_out  {pay_* seg_*}          output core_clk   270
    requests_in  {desc_* rtx_* dma_*}   input  core_clk   305
    requests_out {desc_* rtx_* dma_*}   output core_clk   305
    bus_in       {ahb_*}                input  fabric_clk 1000
    bus_out      {ahb_*}                output fabric_clk 1000
  } {
    foreach key [list "reference $clock early" "reference $clock late" \
                   "reconvergence setup $name" "reconvergence hold $name"] {
      if {![dict exists $block_figures {*}$key]} {
        error "$::env(READBACK_FIGURES) has no figure $key"
      }
    }
    set early       [dict get $block_figures reference $clock early]
    set late        [dict get $block_figures reference $clock late]
    set setup_shift [dict get $block_figures reconvergence setup $name]
    set hold_shift  [dict get $block_figures reconvergence hold $name]
    set ports [get_ports $patterns -filter "direction == $direction"]
    if {$direction eq "input"} {
      set_input_delay  [expr {$budget + $late - $setup_shift}] -max -clock $clock $ports
      set_input_delay  [expr {$early - $hold_shift}]           -min -clock $clock $ports
    } else {
      set_output_delay [expr {$budget - $early - $setup_shift}] -max -clock $clock $ports
      set_output_delay [expr {-$late - $hold_shift}]            -min -clock $clock $ports
    }
  }
  port_figures $model derated
  close $model
}

# ------------------------------------------------------------------
#  Mode constraints
# ------------------------------------------------------------------

# The netlist view, the kit's libraries at three corners, the SS
# parasitics and the mode file, which must stand alone: no clock tree
# flag is set and nothing of the repository is sourced
if {$kind eq "sdc"} {
  read_libraries {slow typical fast}
  read_verilog $::env(READBACK_NETLIST)
  link_design $design
  read_spef $::env(READBACK_SPEF)
  read_sdc $view

  set figures [open $output.tmp w]
  foreach corner {slow typical fast} {
    puts $figures "setup $corner [worst_slack max $corner]"
    puts $figures "hold $corner [worst_slack min $corner]"
  }
  close $figures
}

if {![file exists $output.tmp]} {
  error "nothing read back for $kind"
}

file rename -force $output.tmp $output
