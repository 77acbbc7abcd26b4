# Engine, timing views for the top

# Clock
create_clock -name core_clk -period 7.407 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode
# Hold the reset bypass off. Otherwise the raw reset's path to every flop
# through the bypass would stand in the model as a setup of several ns at
# core_rst_n. scan_en stays free so that the chains keep their arcs.
set_case_analysis 0 [get_ports test_mode]

# Ports
# Leave out the driving cells, because the timing model would count the clock
# port's driver into every arc and the top adds its own.
set_load 0.010 [all_outputs]
source constraints/t1_engine/ports.sdc

# Core reset
# Leave the check at core_rst_n out of the timing model. Its setup arc would
# count the engine's clock latency against a bound that ignores it, and the
# top bounds its wire to the pin by its own share instead.
set_false_path -setup -from [get_ports core_rst_n]
