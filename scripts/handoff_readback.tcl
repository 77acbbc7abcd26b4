# Hand-off read-back of one level, corner and mode

set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(HANDOFF_LEVEL_DIR)
set libraries $::env(HANDOFF_LIBS)
set mode $::env(MODE)
set constraints $::env(HANDOFF_SDC)
puts "handoff check: $design, $corner corner, $mode mode"

# Commands that a written SDC may hold
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_driving_cell set_false_path
  set_fanout_load set_ideal_network set_input_delay set_input_transition set_load
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_min_pulse_width set_multicycle_path
  set_output_delay set_propagated_clock set_sense set_timing_derate set_units
  all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
  get_lib_pins get_nets get_pins get_ports
}

# Run a file's text where only SDC commands exist
# Every other command is hidden, so a sourced file, a variable, an expression
# or a procedure stops the run with its name.
proc sdc_problem {file} {
  global sdc_commands
  set handle [open $file]
  set text [read $handle]
  close $handle
  set child [interp create]
  foreach command [$child eval {info commands}] {
    $child hide $command
  }
  foreach command $sdc_commands {
    $child alias $command sdc_stub
  }
  $child alias list list
  $child alias source sourced_file
  set failed [catch {$child eval $text} message]
  interp delete $child
  return [expr {$failed ? $message : ""}]
}
proc sdc_stub {args} {
  return ""
}
proc sourced_file {args} {
  error "it sources [lindex $args end]"
}

# Run a step and fail on any warning or error that it reports
proc clean_step {what script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "handoff check: $what: $message"
  }
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] {
    if {$allowed eq "" || ![regexp $allowed $line]} {
      error "handoff check: $what: $line"
    }
  }
}

# Check the constraints before the timer reads them
set problem [sdc_problem $constraints]
if {$problem ne ""} {
  error "handoff check: $constraints holds more than SDC commands: $problem"
}
puts "handoff check: $constraints holds SDC commands alone"

# Read the Liberty views of this corner
# The level's own model, last in the list, must read without a warning.
foreach library [lrange $libraries 0 end-1] {
  read_liberty $library
}
clean_step "reading [lindex $libraries end]" { read_liberty [lindex $libraries end] }
set model [get_lib_cells -quiet ${design}_$corner/$design]
if {$model eq ""} {
  error "handoff check: $views/${design}_$corner.lib has no cell $design in a library ${design}_$corner"
}
puts "handoff check: $views/${design}_$corner.lib read, cell $design found"

# Link the netlist with the corner's wires
clean_step "reading $views/$design.v" {
  read_verilog $views/$design.v
  link_design $design
}
clean_step "reading $views/${design}_$corner.spef" { read_spef $views/${design}_$corner.spef }

# Check that the SPEF covers every driver
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "handoff check: no annotation summary from the SPEF: $annotation"
}
if {$bare || $partial} {
  error "handoff check: $views/${design}_$corner.spef leaves $bare drivers without parasitics and $partial in part"
}
puts "handoff check: every driver has parasitics"

# Match the netlist's ports with the model's pins
# The model lists each bus once more under its own name.
set port_names [lmap port [get_ports *] {get_full_name $port}]
set pin_names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
set unmatched {}
foreach name $port_names {
  if {$name ni $pin_names} {
    lappend unmatched $name
  }
}
foreach name $pin_names {
  if {$name ni $port_names && [lsearch -glob $port_names "$name\\\[*"] < 0} {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  error "handoff check: [llength $unmatched] ports and model pins without a match, such as [lindex $unmatched 0]"
}
puts "handoff check: netlist linked, its [llength $port_names] ports match the model's pins"

# Read the mode's constraints back and time them
# The top bounds the raw core reset to each engine's pin, which the engine's
# model leaves without a check, so the timer warns that the pin is no
# endpoint and still applies the bound there. That warning is accepted only
# for those pins, and the bound must then be found on each.
set engine_reset_warning {^Warning 1551: .* 'u_engine[0-3]/core_rst_n' is not a valid endpoint\.$}
if {$design eq "hinterland_t1"} {
  clean_step "reading $constraints" { read_sdc $constraints } $engine_reset_warning
}
# The shift mode holds core_rst_n at 1, so the bound has a path in the
# functional mode alone.
if {$design eq "hinterland_t1" && $mode eq "func"} {
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_ports core_rst_n] -to [get_pins $engine/core_rst_n] -format end -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line "^$engine/core_rst_n \\(\\S+\\)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> required arrival slack]
        || abs($required - 6.6) > 0.001} {
      puts -nonewline $text
      error "handoff check: no 6.6 ns bound from core_rst_n to $engine/core_rst_n"
    }
    puts [format "handoff check: core_rst_n bound to %s/core_rst_n at %.3f ns, arrival %.3f ns, slack %.3f ns" \
      $engine $required $arrival $slack]
  }
}
if {$design ne "hinterland_t1"} {
  clean_step "reading $constraints" { read_sdc $constraints }
}
puts [format "handoff check: %s read back, setup %.3f ns, hold %.3f ns" [file tail $constraints] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Report where the port budgets count from
set handle [open $constraints]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
close $handle
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  puts [format "handoff check: budgets count from %s, reached %.3f ns after the clock port" $name $arrival]
}
puts "handoff check: $design $corner $mode passed"
