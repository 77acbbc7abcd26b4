# Top, scan shift mode

# Clocks
# core_clk and hclk are asynchronous to each other. Their crossings are bounded
# in ports.sdc.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test inputs
# Shift the chains with every flop taking its scan input. scan_en arrives on
# both clocks, and its arrival on one clock reaches the other clock's flops,
# where sign-off allows no bound above 7.4 ns and no false path. Its change is
# therefore timed by flat timing, with enable.sdc.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so that the tester holds the resets.
set_case_analysis 1 [get_ports test_mode]
# Hold both resets inactive, as the tester does while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

# Ports
source constraints/hinterland_t1/drivers.sdc
source constraints/hinterland_t1/ports.sdc
