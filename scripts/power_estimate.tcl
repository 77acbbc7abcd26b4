# Power estimate, layout step

set out $::env(POWER_OUT)
set cell_lib $::env(POWER_CELL_LIB)
file mkdir $out

# Read the layout at the typical corner
read_liberty $cell_lib
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_DB)
set block [ord::get_db_block]
puts "power estimate: read [$block getName] from $::env(POWER_DB)"

# List the cells that the derived kit lacks
# A database built before the kit update still holds the banned cells, which
# the derived Liberty leaves out. The power step reads the installed kit's
# Liberty for them, whose other cells are the same.
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    dict incr outside [$master getName]
  }
}
set file [open $out/outside_kit.txt w]
dict for {master count} $outside {
  puts $file "$master\t$count"
  puts "power estimate: $count instances of $master, which the derived kit lacks"
}
close $file

# Estimate the wires from the placement
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(POWER_WIRE_RC)
estimate_parasitics -placement

# Write each net's wire capacitance
set file [open $out/wires.tsv w]
set total 0.0
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set capacitance [get_property [sta::db_to_sta_net $net] wire_capacitance]
  puts $file "[$net getName]\t$capacitance"
  set total [expr {$total + $capacitance}]
  incr count
}
close $file
puts [format "power estimate: %d nets, %.1f pF of wire estimated from the placement" $count $total]

# Write the netlist and constraints that the power step reads
write_verilog $out/layout.v
write_sdc $out/power.sdc
