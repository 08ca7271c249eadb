# The layout tool's repair on extracted routed wires, for the ECO stage. It
# mends setup and hold where the edits broke them, with the margins of the
# top's routed repair, and leaves slew and capacitance as the start had
# them, since a repair of those reaches far outside the edit. The ECO's
# layout script sources it, with the router's arguments in route_args.
repair_routed_timing -setup_margin 5 -hold_margin 5 -skip_design -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
