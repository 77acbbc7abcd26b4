# Engine views for the top

source flow/setup.tcl
read_db $build/6_place.odb
read_libraries
set views $build/views
file mkdir $views

# Constraints without the driving cells
read_sdc constraints/t1_engine/views.sdc
read_sdc constraints/t1_engine/scan.sdc
source $wire_rc_file
set_extraction_model
estimate_parasitics -placement

# Abstract, written once with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/t1_engine.lef
}

# Timing model of this corner alone
# These views come from the placed engine with ideal clocks and estimated
# wires, so the top reads them as estimates until the engine is routed.
write_timing_model -library_name t1_engine_$corner -cell_name t1_engine $views/t1_engine_$corner.lib
set file [open $views/t1_engine_$corner.lib]
set text [read $file]
close $file
set file [open $views/t1_engine_$corner.lib w]
puts $file "/* Estimate: placed engine, ideal clock, placement wire estimates, $cell_lib */"
puts -nonewline $file $text
close $file
