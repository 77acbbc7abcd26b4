# Hand-off views from the routed layout

source flow/setup.tcl
read_db $build/final.odb
read_libraries
set handoff $build/handoff
file mkdir $handoff

# Extract the routed wires
# The database was written before this, because extraction drops the
# router's patches.
read_sdc constraints/$design/views.sdc
set_extraction_model
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff/${design}_$corner.spef

# Scale the capacitance to the corner
# The extraction rules give nominal wires, and sign-off takes 1.12 times
# their capacitance at the slow corner and 0.88 times at the fast one.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set file [open $handoff/${design}_$corner.spef]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "handoff: no capacitance unit in the extracted SPEF"
}
set file [open $handoff/${design}_$corner.spef w]
puts -nonewline $file $text
close $file
read_spef $handoff/${design}_$corner.spef

# Constraints without the driving cells, against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/$design/views.sdc
read_sdc constraints/$design/scan.sdc

# Abstract, netlist and constraints, written once with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog $handoff/$design.v
  write_sdc $handoff/$design.sdc
}

# Timing model of this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
puts "handoff: wrote the $corner views"
