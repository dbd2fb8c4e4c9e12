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

# Read by the placement stages, which give them to set_opt_config before
# the first repair. -keep_port_buffers keeps the buffer of every input,
# at its pin, through the repairs, which may still size it: setup repair
# in the placement stage took out those of desc_valid and rtx_valid in
# release 1.2, and kept at the placed BUFx4 by dont_touch instead, the
# input buffers cost 42 to 58 ps at SS (layout run 68).
set optimization_options {-keep_port_buffers 1}
