# Top of the functional ECO

source flow/setup.tcl
source flow/config_$design.tcl
source eco/common.tcl
source eco/config_$design.tcl
source eco/eco2_procs.tcl
set start_dir $::env(START_DIR)
set start_time [clock seconds]

# Read the kit-update top with the new engine's views
read_db $start_dir/final.odb
read_repair_corners
set ::clock_tree_built 1
unset -nocomplain repair_max_slew
read_constraints
read_derived_wires
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]
set block [ord::get_db_block]
file mkdir $build/reports
set start_places [cell_places]

# Time the start layout against the new engine
read_extracted_wires $build/eco_spef/start {slow fast}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set rounds [open $build/reports/eco_rounds.txt w]
set line [format "eco2: start layout with the new engine, setup %.3f ns, TNS %.3f ns, hold %.3f ns over both corners" \
  $setup [sta::total_negative_slack -max] $hold]
puts $line
puts $rounds $line

# Repair only where the new engine's timing asks for it
if {$setup >= $eco_setup_floor && $hold >= $eco_hold_floor} {
  puts "eco2: the top meets its floors with the new engine and keeps its layout"
} else {
  set_routing_layers -signal $signal_layers -clock $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    remove_fillers
    set places [cell_places]
    set pins [net_pins]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
    repair_timing -hold -hold_margin $eco_hold_margin
    set violations [route_changes $places $pins round$round]
    set antennas [check_antennas -report_file $build/reports/eco_antenna_round$round.txt]
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    read_extracted_wires $build/eco_spef/round$round {slow fast}
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set line [format "eco2: round %d routed, setup %.3f ns, TNS %.3f ns, hold %.3f ns over both corners, %d routing violations, %d antenna violations" \
      $round $setup [sta::total_negative_slack -max] $hold $violations $antennas]
    puts $line
    puts $rounds $line
    if {$setup >= $eco_setup_floor && $hold >= $eco_hold_floor && $violations == 0 && $antennas == 0} {
      break
    }
  }
}
close $rounds

# Count the changes against the start layout
set final_places [cell_places]
set kinds {added 0 removed 0 resized 0 moved 0}
dict for {name place} $final_places {
  if {![dict exists $start_places $name]} {
    dict incr kinds added
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    dict incr kinds resized
  } elseif {[dict get $start_places $name] ne $place} {
    dict incr kinds moved
  }
}
set removed {}
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    dict incr kinds removed
    lappend removed $name
  }
}
set file [open $build/reports/eco_changes.txt w]
dict for {kind count} $kinds {
  puts $file "$kind $count"
}
close $file
set file [open $build/reports/removed_cells.txt w]
puts -nonewline $file [join $removed \n]
close $file
puts "eco2: against the start layout: [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco2: done in [expr {[clock seconds] - $start_time}] s"
