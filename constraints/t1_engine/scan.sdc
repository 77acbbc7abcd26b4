# Engine scan ports

# Scan budget
# Give the tester a quarter of the period on each side.
set scan_budget [expr {0.25 * [get_property [get_clocks core_clk] period]}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chains
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Enables
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Shift rate
# The scan outputs are read only while shifting at 25 MHz, so under a faster
# clock they are timed over the 40 ns shift period, with hold on the same edge.
# The scan shift simulation asserts that each chain's output is read only
# with scan_en at 1 and one shift period apart.
set shift_cycles [expr {int(40.0 / [get_property [get_clocks core_clk] period])}]
if {$shift_cycles > 1} {
  set_multicycle_path -setup $shift_cycles -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -to [get_ports {scan_out[*]}]
}
