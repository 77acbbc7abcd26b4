# Repair on extracted wires

repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -route_args [list -droute_time_limit $route_time_limit]
