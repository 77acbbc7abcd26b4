# Engine, scan shift mode

# Clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test inputs
# scan_en stays free, so that its change between shift and capture is timed
# over the shift period to every scan enable and clock gate, with the
# tester's quarter of the period outside. Shift and capture paths are both
# timed at the shift period.
# Bypass the reset synchronizers, so that the tester holds the resets.
set_case_analysis 1 [get_ports test_mode]
# Hold the core reset off while shifting. Through the bypass it would reach
# every flop's reset pin within the top's share of the functional bound.
set_case_analysis 1 [get_ports core_rst_n]

# Ports
source constraints/t1_engine/drivers.sdc
source constraints/t1_engine/ports.sdc
