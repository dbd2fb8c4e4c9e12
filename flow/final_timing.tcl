# ------------------------------------------------------------------
#  final_timing.tcl   Extracted timing, one mode and corner
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set mode   $::env(PNR_MODE)
set corner $::env(PNR_CORNER)
set name   txe_final_${mode}_$corner

# One corner a session. The constraints are read after extraction, as
# sign-off reads them, since the port delays take the register nearest
# the mean clock arrival as their reference: read before it, they took
# a register 6 ps later in layout run 16.
set ::clock_tree_built 1
set repair_output_load 0
load_stage txe_final [list $corner]
read_extracted txe_final
read_timing [dict get $mode_sdcs $mode]

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $build_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $build_dir/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/${name}_design.rpt

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set facts [open $build_dir/$name.txt.tmp w]
puts $facts "setup_wns_ps [sta::format_time $setup 2]"
puts $facts "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts $facts "hold_wns_ps [sta::format_time $hold 2]"
puts $facts "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 2]"
close $facts
file rename -force $build_dir/$name.txt.tmp $build_dir/$name.txt
puts "Final timing: $mode at the $corner corner, setup [sta::format_time $setup 2] ps, hold [sta::format_time $hold 2] ps"
