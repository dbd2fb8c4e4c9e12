# ------------------------------------------------------------------
#  extract.tcl   Parasitics of a routed layout, written as SPEF
# ------------------------------------------------------------------

source [file dirname [info script]]/check_layout.tcl

read_views
read_corner SS
read_def $::env(CHECK_DEF)

if {![routed]} {
  puts "EXTRACT unrouted"
  exit
}

# The cut resistances of the platform's RC settings, in ohms, which the
# technology LEF lacks: without them the SPEF differed from sign-off's
# in every via
set rc [open $platform_dir/setRC.tcl]
foreach {all layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $rc]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF).tmp
file rename -force $::env(CHECK_SPEF).tmp $::env(CHECK_SPEF)
puts "EXTRACT written"
