# ------------------------------------------------------------------
#  eco_hold.tcl   Hold and slew misses, one mode and corner
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set mode   $::env(PNR_MODE)
set corner $::env(PNR_CORNER)

# One corner a session, as sign-off times them: with two loaded, the
# generated shift clocks take latency from both
set ::clock_tree_built 1
set repair_output_load 0
load_stage 10_route [list $corner]
extract_timing
read_timing [dict get $mode_sdcs $mode]

# ------------------------------------------------------------------
#  Endpoints under the margin
# ------------------------------------------------------------------

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
set output [open $build_dir/eco_hold_${mode}_$corner.txt.tmp w]
puts $output "# endpoint hold_slack_ps setup_slack_ps, $mode at the $corner corner"
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  # An endpoint with no setup check in this mode gets a large setup slack
  set setup_slack [get_property $pin slack_max]
  if {![string is double -strict $setup_slack] || $setup_slack > 1e6} {
    set setup_slack 1e6
  }
  puts $output [format "%s %.2f %.2f" [get_full_name $pin] [get_property $path slack] $setup_slack]
}
close $output
file rename -force $build_dir/eco_hold_${mode}_$corner.txt.tmp $build_dir/eco_hold_${mode}_$corner.txt
puts "ECO hold: [llength $paths] endpoints under $eco_hold_margin ps in $mode at the $corner corner"

# ------------------------------------------------------------------
#  Setup room
# ------------------------------------------------------------------

# Every endpoint with less setup slack than a delay cell could ever take,
# since an endpoint may need hold in one mode and lack setup in another
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $eco_setup_listed]
set output [open $build_dir/eco_setup_${mode}_$corner.txt.tmp w]
puts $output "# endpoint setup_slack_ps, $mode at the $corner corner, under $eco_setup_listed ps"
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  puts $output [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
}
close $output
file rename -force $build_dir/eco_setup_${mode}_$corner.txt.tmp $build_dir/eco_setup_${mode}_$corner.txt
puts "ECO setup: [llength $paths] endpoints under $eco_setup_listed ps in $mode at the $corner corner"

# ------------------------------------------------------------------
#  Pins over a tightened slew limit
# ------------------------------------------------------------------

# The limit is taken below the constraints' own, so that pins which the
# sign-off extraction puts a little higher are caught too
set_max_transition $eco_slew_limit [current_design]
report_check_types -max_slew -violators > $build_dir/eco_slew_${mode}_$corner.rpt
set input  [open $build_dir/eco_slew_${mode}_$corner.rpt]
set output [open $build_dir/eco_slew_${mode}_$corner.txt.tmp w]
puts $output "# pin slew_ps driver driver_setup_slack_ps, $mode at the $corner corner"
set count 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set setup_slack [get_property $driver slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack > 1e6} {
      set setup_slack 1e6
    }
    puts $output [format "%s %s %s %.2f" $pin $slew [get_full_name [get_cells -of_objects $driver]] $setup_slack]
    incr count
  } elseif {[string match "*VIOLATED*" $line]} {
    error "eco_slew_${mode}_$corner.rpt: unparsed line: $line"
  }
}
close $input
close $output
file rename -force $build_dir/eco_slew_${mode}_$corner.txt.tmp $build_dir/eco_slew_${mode}_$corner.txt
puts "ECO slew: $count pins over $eco_slew_limit ps in $mode at the $corner corner"
report_worst_slack -min
report_worst_slack -max
