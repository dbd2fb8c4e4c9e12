# ------------------------------------------------------------------
#  repair_options.tcl   Options of laypnr's repair_timing
# ------------------------------------------------------------------

# Read by the clock tree, hold and routing stages (flow/setup.tcl,
# read_repair_options), which add them to every repair_timing call.
# -few_cells keeps setup repair to the cells of failing paths, where it
# would otherwise size every cell again (30,758 after the tree and 12,635
# at global route in release 1.1). -hold_missed_only pads no end that
# already meets the hold margin.
set setup_repair_options {-few_cells}
set hold_repair_options  {-hold_missed_only}
