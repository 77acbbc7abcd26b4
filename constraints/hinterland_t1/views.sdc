# Top, timing views for the chip

# Clocks
# core_clk and hclk are asynchronous to each other. Their crossings are bounded
# in ports.sdc.
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test mode
# Release the resets through their synchronizers, as in operation. scan_en
# stays free so that the chains keep their arcs.
set_case_analysis 0 [get_ports test_mode]

# Ports
# Leave out the driving cells, because the timing model would count the clock
# ports' driver into every arc and the chip adds its own.
set_load 0.010 [get_ports {cs_ready cf_valid cf_data[*] cf_tag[*] cf_last cf_skipped scan_out[*]}]
set_load 0.030 [get_ports {hrdata[*] hreadyout hresp}]
source constraints/hinterland_t1/ports.sdc
