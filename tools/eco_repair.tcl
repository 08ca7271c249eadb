# The layout tool's repair on extracted routed wires, for the ECO stage. It
# mends setup and hold where the edit broke them, with the margins of the
# top's routed repair, and leaves slew and capacitance to the layout script,
# since its repair of those added 182 buffers in a trial. The layout script
# marks every start cell and untouched start net dont_touch first, so the
# repair reaches only the edit. It sources this file with the router's
# arguments in route_args.
repair_routed_timing -setup_margin 5 -hold_margin 5 -skip_layers -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
