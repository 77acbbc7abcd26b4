# Repair on extracted wires
# A level that sets routed_repair_all_gains keeps every round that gains,
# however little.

set routed_repair_options {}
if {[info exists routed_repair_all_gains] && $routed_repair_all_gains} {
  lappend routed_repair_options -all_gains
}
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -route_args [list -droute_time_limit $route_time_limit] {*}$routed_repair_options
