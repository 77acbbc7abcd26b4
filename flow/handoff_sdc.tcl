# Hand-off constraints of one mode

source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set mode_files $::env(MODE_SDC)
read_db $build/final.odb
read_libraries
puts "handoff: $design, $mode mode, from $mode_files"

# Read the slow corner's extracted wires
# The port budgets count from the registers' mean clock arrival, which the
# port-budget procedures of the constraints measure on these wires and turn
# into a reference register.
read_spef $handoff/${design}_slow.spef

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
foreach file $mode_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Write them back as the timer holds them
# The written file holds numbers and object names only, and sources nothing.
write_sdc $handoff/${design}_$mode.sdc
puts "handoff: wrote the $mode constraints of $design"
