# ------------------------------------------------------------------
#  routed_repair.tcl   Repair on the extracted detailed routes
# ------------------------------------------------------------------

# Sourced by flow/route.tcl after detailed routing, with the routing
# stage's settings (flow/setup.tcl) at hand. laypnr's repair_routed_timing
# times the extracted routes, repairs setup and slew (repair_timing
# -setup, repair_design), routes and extracts again the nets it changed,
# and takes back each round that loses. Hold is left to the ECO stage,
# which times every mode and corner on its own extraction.
repair_routed_timing -skip_hold -setup_margin $routed_setup_margin \
  -design_args [list -slew_margin $routed_slew_margin] \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64}
