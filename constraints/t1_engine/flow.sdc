# Engine, synthesis and layout

# Clock
create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ports
source constraints/t1_engine/drivers.sdc
source constraints/t1_engine/ports.sdc

# Raw core reset through the test-mode bypass
# With test_mode free, core_rst_n also reaches every reset pin behind the
# synchronizer through its bypass multiplexer, which the tester drives at the
# shift pace, so those ways get the shift period. Its way into the
# synchronizer keeps the bound of one period from the ports' constraints.
# Sign-off holds test_mode at 0 in the functional mode and core_rst_n at 1 in
# the shift mode, where the bypass carries nothing.
if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ne "synthesis"} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins {u_reset_sync.*/RESET_B}]
}
