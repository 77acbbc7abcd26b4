# Top ports and exceptions

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# Codestream, north
set codestream_inputs [get_ports {cs_valid cs_data[*] cs_last}]
set_input_delay {*}$core_outside -max 3.0 $codestream_inputs
set_input_delay {*}$core_outside -min 0.0 $codestream_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports cs_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cs_ready]

# Coefficients, south
set coefficient_outputs [get_ports {cf_valid cf_data[*] cf_tag[*] cf_last cf_skipped}]
set_output_delay {*}$core_outside -max 3.0 $coefficient_outputs
set_output_delay {*}$core_outside -min 0.0 $coefficient_outputs
set_input_delay {*}$core_outside -max 3.0 [get_ports cf_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cf_ready]

# AHB-Lite slave
# hresetn resets the slave directly and is timed like the other AHB inputs.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_outside -max 11.0 $ahb_inputs
set_input_delay {*}$host_outside -min 0.0 $ahb_inputs
set_output_delay {*}$host_outside -max 11.0 $ahb_outputs
set_output_delay {*}$host_outside -min 0.0 $ahb_outputs

# Core reset
# core_rst_n is asynchronous and enters through the reset synchronizers, so
# its wire is bounded to one core_clk period. Its arrival counts from the
# clock's edge at the port, not from the registers' mean arrival, because
# the bound ignores clock latency and would otherwise lose the whole tree's.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]

# Synthesis leaves the bounds out and takes the clocks as unrelated, because
# with a bound on an input every enable keeps its multiplexer and no clock
# gate is inferred.
if {[info exists ::env(FLOW_STEP)] && $::env(FLOW_STEP) eq "synthesis"} {
  set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks hclk]
} else {
  set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n]
  # Hold on a raw reset has no meaning across its synchronizer.
  set_false_path -hold -from [get_ports core_rst_n]

  # Each engine keeps 0.8 ns of the bound for its own wire and recovery, so
  # the top must reach the engines' pins in 6.6 ns (floorplan guide, "Port
  # budgets"). The engines' timing views hold no check at core_rst_n. Flat
  # timing links the engines' netlists, where the whole bound applies at
  # their synchronizers and this one is left out.
  set engine_reset_pins [get_pins -quiet u_engine*/core_rst_n -filter "is_hierarchical == 0"]
  if {[llength $engine_reset_pins]} {
    set_max_delay 6.6 -ignore_clock_latency -from [get_ports core_rst_n] -to $engine_reset_pins
  }

  # Crossings
  # Every signal between the clocks passes a two-flop synchronizer or is data
  # held under a synchronized toggle, so each path is bounded to one core_clk
  # period instead of being timed between unrelated edges.
  set_max_delay 7.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
  set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
  # Hold between unrelated edges has no meaning behind a synchronizer.
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
}
