# ------------------------------------------------------------------
#  views.tcl   Abstract, parasitics and timing models of the block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set view      $::env(VIEW)
set view_file $::env(VIEW_FILE)
set process   [string toupper $::env(VIEW_PROCESS)]
file delete -force $view_file.tmp

# One corner a session, macros typical, because with several corners
# loaded the fast model can take the slow corner's clock-to-output
set liberty_files [corner_libraries $process]
set ::clock_tree_built 1
load_stage txe_final

# ------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------

# Each layer in use is blocked over the whole die. Signals fill M1 to M7
# and the supply straps M8 and M9 everywhere, so the shapes would leave
# no usable track, and the parent routes nothing over the block.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_file.tmp
}

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# The kit has a single RC model, so the three corners carry the same
# values. A comment after the header line names the corner and rules.
if {$view eq "spef"} {
  set rules $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $view_file.raw

  set raw    [open $view_file.raw]
  set output [open $view_file.tmp w]
  puts $output [gets $raw]
  puts $output "// corner $process, RC from [file tail $rules], the kit's only RC model"
  fcopy $raw $output
  close $raw
  close $output
  file delete $view_file.raw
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
    $view_file.tmp
}

if {![file exists $view_file.tmp]} {
  error "no view $view written"
}

file rename -force $view_file.tmp $view_file
