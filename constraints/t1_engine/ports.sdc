# Engine ports and exceptions

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Record input from dispatch
# Budgets count from the mean clock arrival at the registers. The derivation
# of 3.5 ns outside is in the floorplan guide.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set record_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$outside -max 3.5 $record_inputs
set_input_delay {*}$outside -min 0.0 $record_inputs

# Credits back to dispatch
set credit_outputs [get_ports {in_word_credit in_word_credit_count[*] in_slot_credit}]
set_output_delay {*}$outside -max 3.5 $credit_outputs
set_output_delay {*}$outside -min 0.0 $credit_outputs

# Beats to the merge
set beat_outputs [get_ports {out_valid out_data[*] out_tag[*] out_last out_skipped}]
set_output_delay {*}$outside -max 3.5 $beat_outputs
set_output_delay {*}$outside -min 0.0 $beat_outputs
set_input_delay {*}$outside -max 3.5 [get_ports out_credit]
set_input_delay {*}$outside -min 0.0 [get_ports out_credit]

# Core reset
# core_rst_n is asynchronous and enters through the engine's reset
# synchronizer, so its wire is bounded to one period and not held to hold.
# The top takes 6.6 ns of the bound to reach the pin and the engine keeps
# 0.8 ns (floorplan guide, "Port budgets"). The top's share stands here as the
# input delay. It counts from the clock's edge at the port, because the bound
# ignores clock latency.
# Synthesis leaves the bound out and the input delay at 0, because with the
# bound every enable keeps its multiplexer and no clock gate is inferred, and
# without it the top's share would fall on every reset pin behind the
# test-mode bypass.
if {![info exists ::env(FLOW_STEP)] || $::env(FLOW_STEP) ne "synthesis"} {
  set_input_delay -clock core_clk 6.6 [get_ports core_rst_n]
  set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n]
  # Hold on the raw reset has no meaning across the synchronizer.
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
}
