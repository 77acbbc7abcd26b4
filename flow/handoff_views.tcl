# Hand-off views of one corner

source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
set rules $::env(HANDOFF_RCX)
file mkdir $handoff
read_db $build/final.odb
read_libraries
puts "handoff: $design, $corner corner, from $build/final.odb with $rules"

# Extract the routed wires
set_extraction_model
extract_parasitics -ext_model_file $rules
set spef $handoff/${design}_$corner.spef
write_spef $spef

# Scale the capacitance to the corner
# The rules give nominal wires, and sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set file [open $spef]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "handoff: no capacitance unit in $spef"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

# Read the view constraints against the built tree
# They set no driving cell, because the timing model would count the clock
# port's driver into every arc and the chip adds its own.
set ::clock_tree_built 1
read_sdc constraints/$design/views.sdc
read_sdc constraints/$design/scan.sdc
set_propagated_clock [all_clocks]

# Write the abstract and netlist once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog $handoff/$design.v
}

# Write the timing model of this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "handoff: wrote the $corner views of $design"
