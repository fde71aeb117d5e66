# Setup and hold repair on extracted wires, with new routes for the cells that it changes.
repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-output_drc $reports/8_route.repair.rpt"
