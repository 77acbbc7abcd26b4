# Hand-off views of the ECO layout

source flow/setup.tcl
source eco/common.tcl
read_db $build/final.odb
read_libraries
set handoff $build/handoff
file mkdir $handoff

# Extract the routed wires with the derived rules
read_sdc constraints/$design/views.sdc
read_extracted_wires $build/eco_spef/handoff_$corner $corner
file copy -force $build/eco_spef/handoff_$corner/$corner.spef $handoff/${design}_$corner.spef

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
puts "eco handoff: wrote the $corner views"
