# Top, synthesis and layout

# Clocks
# core_clk and hclk are asynchronous to each other. Their crossings are bounded
# in ports.sdc.
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Ports
source constraints/hinterland_t1/drivers.sdc
source constraints/hinterland_t1/ports.sdc

# Test inputs
# scan_en changes only between shift and capture at the 25 MHz shift rate, and
# test_mode holds for a whole test, so both get the 40 ns shift period here.
# Timed at the core_clk period, scan_en's wire across the die failed at every
# flop and hid the functional paths from repair. Sign-off holds both by case
# analysis in each mode.
set test_inputs [get_ports {scan_en test_mode}]
foreach clock {core_clk hclk} {
  set cycles [expr {int(40.0 / [get_property [get_clocks $clock] period])}]
  if {$cycles > 1} {
    set_multicycle_path -setup $cycles -from $test_inputs -to [get_clocks $clock]
    set_multicycle_path -hold [expr {$cycles - 1}] -from $test_inputs -to [get_clocks $clock]
  }
}
# Each clock's arrival at these pins applies to its own flops only. The other
# clock's arrival would fall under the crossing bound, which outranks the
# shift period.
set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks hclk]

# Copy of hresetn toward core_clk
# With test_mode free, the pin can bypass its hclk register and reach the
# core_clk reset synchronizers directly, and every reset pin behind them, as
# it does in test mode alone. The tester drives it there at the shift pace,
# so it gets a core_clk arrival at the pin and the shift period, and its
# AHB-timed arrival does not apply toward core_clk.
# Sign-off holds test_mode at 0 in the functional mode and hresetn at 1 in the
# shift mode, where this path does not exist.
if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ne "synthesis"} {
  set_input_delay -clock core_clk 0.0 -add_delay [get_ports hresetn]
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
  # Hold on a raw reset has no meaning across its synchronizer.
  set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]
  # The bound above holds toward core_clk instead of the AHB budget.
  set_false_path -setup -from [get_clocks hclk] -through [get_ports hresetn] -to [get_clocks core_clk]
}

# Raw core reset through the test-mode bypass
# With test_mode free, core_rst_n also reaches every reset pin behind the
# synchronizers and strip reset registers through their bypass multiplexers,
# which the tester drives at the shift pace, so those ways get the shift
# period. Its way into the synchronizers and the strip reset registers keeps
# the bound of one core_clk period from the ports' constraints, and its way to
# the engines their share of it.
# Sign-off holds test_mode at 0 in the functional mode and core_rst_n at 1 in
# the shift mode, where the bypass carries nothing.
if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ne "synthesis"} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
  set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins {u_core_reset_sync.*/RESET_B u_count_reset_sync.*/RESET_B
      north_reset_stage*/RESET_B north_reset_stage*/D south_reset_stage*/RESET_B south_reset_stage*/D}]
}

# Hold margin at the core_clk inputs
# Layout and sign-off each measure the input budgets from the mean clock
# arrival on their own parasitics, and the fast corner's wires are lighter at
# sign-off, so an input's hold can read up to 0.13 ns worse there than in
# repair. A level that sets port_hold_margin repairs those inputs against
# that much more hold.
if {[info exists ::port_hold_margin] && (![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ne "synthesis")} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::port_hold_margin}] \
    [get_ports {cs_valid cs_data[*] cs_last cf_ready}]
}
