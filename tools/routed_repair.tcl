# The layout tool's repair on extracted routed wires. It extracts the routed
# layout, repairs setup and hold with the margins below, routes the nets
# that changed, and takes back a round that costs a check that was met.
# route_again.tcl sources it, with the router's arguments in route_args.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
