# ------------------------------------------------------------------
#  final.tcl   Extraction, final timing and sign-off files
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $flow_dir/clocks.tcl

set ::clock_tree_built 1
load_stage 11_eco {slow fast}
read_timing
set block [ord::get_db_block]

# The sign-off files first: extraction drops the router's patches
write_def     $build_dir/txe_final.def
write_verilog $build_dir/txe_final.v
write_db      $build_dir/txe_final.odb

# Skew, slew and the tree after extraction; slack comes from one session
# a mode and corner (final_timing.tcl)
extract_timing
read_sdc $sdc_file

# ------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------

report_clock_skew -clock core_clk
report_check_types -max_slew -max_capacitance -violators
report_design_area
hold_buffer_share

set register_pins [sinks_below [[[$block findInst u_test.u_core_mux.u_select] findITerm Y] getNet] 8]
report_branch "routed" $register_pins [macro_clock_pins]
