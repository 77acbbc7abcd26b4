# Detailed routing

source flow/setup.tcl
source flow/config_$design.tcl
read_db $build/9_antenna.odb
read_repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Route
# The time limit bounds a run that does not close, and leaves its violations
# in the report for the next one.
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $top_routing_layer -droute_time_limit $route_time_limit -verbose 1

# Repair on extracted wires at both corners
# Setup reads worse on global routes than once extracted, so the last repair
# waits for the routed wires. The tool's own command for it stands in the
# hook that the make include names.
source $::env(ROUTED_REPAIR_HOOK)
puts [format "detail route: after repair, worst setup %.3f ns, worst hold %.3f ns over both corners" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Count what is left
set antennas [check_antennas -report_file $build/reports/antenna_routed.txt]
detailed_route -check_only -output_drc $build/reports/route_check.rpt
puts "detail route: $antennas antenna violations left"

write_db $build/10_detail_route.odb
