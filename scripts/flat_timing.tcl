# Flat timing across the hierarchy

source flow/setup.tcl
set flat $::env(FLAT_DIR)
set step $::env(FLAT_STEP)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# Estimate the wires of the placed top
# Placement estimates leave about 470 nets of the strips with no wire at all,
# so the placed top is routed globally here, in a session that saves no
# database, and the estimates are taken from those routes. They are nominal
# wires, scaled to each corner as sign-off scales its extraction.
if {$step eq "top_wires"} {
  source flow/config_$design.tcl
  read_db $build/6_place.odb
  read_libraries
  source $wire_rc_file
  set_extraction_model
  set_routing_layers -signal $signal_layers -clock $signal_layers
  global_route -allow_congestion
  file mkdir $flat/top
  estimate_parasitics -global_routing -spef_file $flat/top/estimate.spef

  # Write one copy for each corner
  set file [open $flat/top/estimate.spef]
  set text [read $file]
  close $file
  foreach {name scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "flat timing: no capacitance unit in the top's estimated SPEF"
    }
    set file [open $flat/top/estimate_$name.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  write_verilog $flat/top/hinterland_t1.v
  puts "flat timing: wires of the placed top estimated from global routes"
  exit
}

# Check the inputs
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set engine_netlist $::env(ENGINE_NETLIST)
set engine_spef $::env(ENGINE_SPEF)
set top_clock_tree $::env(TOP_CLOCK_TREE)
foreach {input file} [list "top netlist" $top_netlist "top SPEF" $top_spef \
    "engine netlist" $engine_netlist "engine SPEF" $engine_spef] {
  if {![file isfile $file]} {
    error "flat timing: the $input '$file' is missing"
  }
}
set out $flat/${mode}_$corner
file mkdir $out
puts "flat timing: $mode mode, $corner corner"
puts "flat timing: top $top_netlist with $top_spef"
puts "flat timing: engines $engine_netlist with $engine_spef"

# Link the top with the engines' own netlists
read_libraries
read_verilog $top_netlist
read_verilog $engine_netlist
link_design $design
foreach engine $engines {
  if {[get_cells -quiet $engine] eq ""} {
    error "flat timing: the top has no instance $engine"
  }
}

# Read the parasitics of the top and of each engine instance
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}

# Check that every wire with a load has parasitics
# Unused input ports and unloaded tie buffers drive nothing and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "flat timing: [llength $bare] driven nets without parasitics, such as [lrange $bare 0 4]"
}
puts "flat timing: every driven net is annotated"

# Read the mode's constraints before the tree
read_sdc constraints/$design/$mode.sdc
read_sdc constraints/$design/scan.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Register clock pins, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock arrivals, midway between early and late
proc arrivals {pins} {
  lmap pin $pins { expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2} }
}

# Sort the registers by level
set top_registers {}
set engine_registers {}
set groups {}
foreach pin [register_clock_pins core_clk] {
  set name [get_full_name $pin]
  if {[regexp {^(u_engine\d)/} $name -> engine]} {
    lappend engine_registers $pin
    dict lappend groups $engine $pin
  } else {
    lappend top_registers $pin
    dict lappend groups top $pin
  }
}
set host_registers [register_clock_pins hclk]

# Stand in for the top's clock tree while the top is only placed
# The top's clock nets are still single wires with hundreds of sinks, and a
# clock gate there drives up to 82 flops by itself. Every top register and
# clock gate is therefore clocked at the engines' mean register latency, which
# is what the top's tree will be balanced to, with the engines' leaf slew. The
# wires into the engines get no delay, so each engine's tree starts at its pin.
if {!$top_clock_tree} {
  proc net_driver {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_ports -of_objects $net -filter "direction == input"]
    }
    return $driver
  }
  set engine_entries {}
  foreach engine $engines {
    set driver [net_driver [get_nets -of_objects [get_pins $engine/core_clk]]]
    foreach pin [get_pins -of_objects [get_nets $engine/core_clk] -filter "direction == input"] {
      set_assigned_delay -net -from $driver -to $pin 0.0
      lappend engine_entries $pin
    }
  }
  set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
  foreach gate $gates {
    set name [get_full_name $gate]
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0.0
  }
  set gate_clocks [get_pins -quiet -of_objects $gates -filter "name == CLK"]
  set top_sinks {}
  foreach pin [concat $top_registers $host_registers $gate_clocks] {
    set_assigned_delay -net -from [net_driver [get_nets -of_objects $pin]] -to $pin 0.0
    lappend top_sinks $pin
  }
  set leaf_slew 0.0
  foreach pin $engine_registers {
    set leaf_slew [expr {$leaf_slew + [get_property $pin slew_max]}]
  }
  set leaf_slew [expr {$leaf_slew / [llength $engine_registers]}]
  set_assigned_transition $leaf_slew [concat $engine_entries $top_sinks]
  set engine_latency [expr {[tcl::mathop::+ {*}[arrivals $engine_registers]] / [llength $engine_registers]}]
  foreach port [get_ports {core_clk hclk}] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      if {$pin in $top_sinks} {
        set_assigned_delay -net -from $port -to $pin $engine_latency
      }
    }
  }
  puts [format "flat timing: top without a tree, its sinks clocked at %.3f ns with a slew of %.3f ns" \
    $engine_latency $leaf_slew]
}

# Read the constraints again against the clock arrivals
# The port budgets then count from the mean arrival over the engines'
# registers too, where the top's own sign-off counts only its own.
read_sdc constraints/$design/$mode.sdc
read_sdc constraints/$design/scan.sdc
set_propagated_clock [all_clocks]

# Plant a delay on one wire into an engine
# The check must fail with it. The wire to the east engine's pin (in_valid
# from the dispatch repeater unless FAULT_PIN names another) gets the given
# delay, and the path through it must lose about that much slack and fail.
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  set fault_name u_engine3/in_valid
  if {[info exists ::env(FAULT_PIN)] && $::env(FAULT_PIN) ne ""} {
    set fault_name $::env(FAULT_PIN)
  }
  set fault_pin [get_pins $fault_name]
  set before [get_property [lindex [find_timing_paths -path_delay max -through $fault_pin] 0] slack]
  set driver [get_pins -of_objects [get_nets -of_objects $fault_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "flat timing: the wire into $fault_name has [llength $driver] drivers, not 1"
  }
  foreach load [get_pins -of_objects [get_nets $fault_name] -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $load $::env(FAULT)
  }
  set after [get_property [lindex [find_timing_paths -path_delay max -through $fault_pin] 0] slack]
  puts [format "flat timing: planted %.3f ns from %s into %s, its path's slack %.3f ns before and %.3f ns after" \
    $::env(FAULT) [get_full_name $driver] [get_full_name $fault_pin] $before $after]
  if {$after < 0 && $before - $after > 0.5 * $::env(FAULT)} {
    puts "flat timing: the planted wire fails setup"
  }
}

# Report setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set report $out/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

# Report the worst paths across an engine's edge
set into [get_pins [lmap engine $engines { string cat $engine /* }] -filter "direction == input && name != core_clk"]
set out_of [get_pins [lmap engine $engines { string cat $engine /* }] -filter "direction == output"]
set crossing_report $out/crossings.txt
close [open $crossing_report w]
foreach {direction pins} [list into $into out_of $out_of] {
  foreach side {max min} {
    report_checks -path_delay $side -through $pins -group_path_count 10 -format end -digits 3 >> $crossing_report
    report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 3 >> $crossing_report
    set path [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack] 0]
    if {$path eq ""} {
      error "flat timing: no $side path [string map {_ " "} $direction] the engines"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "flat timing: worst %s path %s the engines, slack %.3f ns at %s" \
      [expr {$side eq "max" ? "setup" : "hold"}] [string map {_ " "} $direction] $slack $endpoint]
  }
}

# Report the raw core reset at each engine's synchronizer
# The top's sign-off bounds it to the engines' pins and each engine's own
# sign-off from there, so only the flat netlist times the whole bound.
if {$mode eq "func"} {
  foreach engine $engines {
    set sync_pins [get_pins -quiet $engine/u_reset_sync.u_sync.*/RESET_B]
    if {[llength $sync_pins] != 2} {
      error "flat timing: $engine has [llength $sync_pins] reset pins of its synchronizer, not 2"
    }
    set path [lindex [find_timing_paths -path_delay max -from [get_ports core_rst_n] -to $sync_pins -sort_by_slack] 0]
    if {$path eq ""} {
      error "flat timing: no path from core_rst_n into the synchronizer of $engine"
    }
    puts [format "flat timing: core_rst_n into %s's synchronizer, arrival %.3f ns, slack %.3f ns" \
      $engine [get_property $path arrival] [get_property $path slack]]
  }
}

# Report the change of scan_en at every flop and clock gate
# Only the enable mode times it. Its worst paths join the verdict below.
if {$mode eq "enable"} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -from [get_ports scan_en] -sort_by_slack] 0]
    if {$path eq ""} {
      error "flat timing: no [expr {$side eq "max" ? "setup" : "hold"}] path from scan_en"
    }
    puts [format "flat timing: scan_en, worst %s slack %.3f ns at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -from [get_ports scan_en] -format full_clock_expanded -digits 3 > $out/scan_en.txt
  report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded -digits 3 >> $out/scan_en.txt
}

# Leave the core_clk port budgets to the top's sign-off
# They count from the mean clock arrival at the registers, which the flat
# netlist takes over the engines' registers too and the top's sign-off over
# its own alone, so the flat netlist moves their reference by the engines'
# earlier clock. Their paths stay in the reports above and out of the verdict.
# In the enable mode scan_en stays in the verdict, because its paths span the
# 40 ns shift period and the reference moves them by a fraction of a ns.
set budget_inputs [get_ports {cs_valid cs_data[*] cs_last cf_ready scan_in[*] test_mode}]
if {$mode ne "enable"} {
  lappend budget_inputs [get_ports scan_en]
}
set budget_outputs [get_ports {cs_ready cf_* scan_out[*]}]
puts [format "flat timing: with the port budgets, setup %.3f ns and hold %.3f ns" $setup_wns $hold_wns]
set_false_path -from $budget_inputs
set_false_path -to $budget_outputs
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/judged.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/judged.txt
puts [format "flat timing: without them, setup %.3f ns and hold %.3f ns" $setup_wns $hold_wns]

# Report the core_clk arrival at the engines' registers against the top's
set file [open $out/clock_arrival.txt w]
puts $file [format "%-12s %9s %9s %9s %9s %9s" group registers min_ns mean_ns max_ns spread_ns]
foreach group [concat $engines top] {
  set times [arrivals [dict get $groups $group]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $group $mean
  puts $file [format "%-12s %9d %9.3f %9.3f %9.3f %9.3f" $group [llength $times] $low $mean $high [expr {$high - $low}]]
  puts [format "flat timing: core_clk at %s registers, %.3f to %.3f ns, mean %.3f ns" $group $low $high $mean]
}
set engine_mean [expr {[tcl::mathop::+ {*}[lmap engine $engines { dict get $means $engine }]] / [llength $engines]}]
set offset [expr {round(1000 * ($engine_mean - [dict get $means top])) / 1000.0}]
puts $file [format "engines' mean less the top's: %.3f ns" $offset]
close $file
puts [format "flat timing: core_clk reaches the engines' registers %.3f ns after the top's on average" $offset]

# Write the summary
set file [open $out/summary.txt w]
puts $file [format "%s %s %.3f %.3f %.3f %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $file
puts [format "flat timing: %s %s, setup %.3f ns, TNS %.3f ns, hold %.3f ns, TNS %.3f ns" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
