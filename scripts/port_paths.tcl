# ------------------------------------------------------------------
#  port_paths.tcl   Extracted slack of the port paths, func mode
# ------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

set corner $::env(PNR_CORNER)
set stage  $::env(PORT_STAGE)

set ::clock_tree_built 1
set repair_output_load 0
load_stage $stage [list $corner]
read_extracted $stage
read_timing [dict get $mode_sdcs func]

proc group_ports {patterns direction} {
  set ports [get_ports -quiet $patterns -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    error "port_paths: no $direction ports match $patterns"
  }
  return $ports
}

# Launch reference, end clock and end setup time of one input's path,
# read from its full report, since the ends are registers and clock gates
# alike and only the report names the setup check of both
proc input_path_figures {port end} {
  with_output_to_variable text {
    report_checks -from [get_ports $port] -to [get_pins $end] -path_delay max \
      -format full_clock_expanded -digits 2
  }
  set end_clock_pin [string range $end 0 [string last / $end]]
  set reference ""
  set capture ""
  set end_clock ""
  set setup ""
  set previous ""
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(.*)$} $line -> delay time what]} {
      continue
    }
    if {$what eq "input external delay"} {
      set reference $previous
    } elseif {[regexp {^clock \S+ \(rise edge\)} $what] && $reference ne ""} {
      set capture $time
    } elseif {$capture ne "" && $end_clock eq "" && [string first $end_clock_pin $what] == 0} {
      set end_clock [expr {$time - $capture}]
    } elseif {[regexp {setup time$} $what]} {
      set setup [expr {-$delay}]
    }
    set previous [list $time [lindex [split $what " "] 0]]
  }
  if {$reference eq "" || $end_clock eq "" || $setup eq ""} {
    error "port_paths: report of $port to $end not understood"
  }
  return [list {*}$reference $end_clock $setup]
}

# Worst setup and hold of each group
foreach {name patterns direction} {
  stream_in    {pay_* seg_*}          input
  stream_out   {pay_* seg_*}          output
  request_in   {desc_* rtx_* dma_*}   input
  request_out  {desc_* rtx_* dma_*}   output
  bus_in       {ahb_*}                input
  bus_out      {ahb_*}                output
} {
  set ports [group_ports $patterns $direction]
  set side  [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} check {setup hold} {
    set path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $path] == 0} {
      error "port_paths: no $check path at the $name ports"
    }
    puts [format "Port paths: %-7s %-11s %-5s slack %8.2f ps from %s to %s" $corner $name $check \
      [get_property [lindex $path 0] slack] \
      [get_full_name [get_property [lindex $path 0] startpoint]] \
      [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}

# Core clock inputs of least setup slack, one path each
set count $::env(PORT_COUNT)
set worst {}
foreach port [group_ports {pay_* seg_* desc_* rtx_* dma_*} input] {
  set path [find_timing_paths -from $port -path_delay max]
  if {[llength $path] > 0} {
    lappend worst [list [get_full_name $port] [get_property [lindex $path 0] slack] \
      [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}
if {[llength $worst] < $count} {
  error "port_paths: [llength $worst] core clock inputs have setup paths, $count asked for"
}
foreach row [lrange [lsort -real -index 1 $worst] 0 [expr {$count - 1}]] {
  lassign $row port slack end
  lassign [input_path_figures $port $end] launch reference end_clock setup
  puts [format "Port paths: %-7s input %-12s slack %8.2f ps at %s, end clock %.2f ps, end setup %.2f ps, launch %.2f ps at %s" \
    $corner $port $slack $end $end_clock $setup $launch $reference]
}
