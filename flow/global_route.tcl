# Global routing

source flow/setup.tcl
source flow/config_$design.tcl
read_db $build/7_cts.odb
read_repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Guard the input ports against the top's wires
# The abstract of the engine carries no antenna values, so a long wire of the
# top into an input pin could break the rule unseen. A diode stands beside
# every input port. Its name holds no bracket, because a bus bit's brackets
# in an instance name are escaped differently in SPEF and in the timer.
set diode_master [[ord::get_db] findMaster $antenna_cell]

# Put a diode on a net at a point, moved into the core
proc place_diode {name x y net} {
  global block diode_master
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master [regsub -all {[^A-Za-z0-9_]} $name _]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  place_diode "port_diode_[$bterm getName]" [$box xMin] [$box yMin] [$bterm getNet]
  incr diodes
}

# Guard the hardened blocks' edges
# A level that lists guarded blocks puts a diode beside every input pin of
# each such block and beside every gate that the block drives, since its
# check sees only the antenna values that the block's abstract states.
set guarded 0
foreach inst [$block getInsts] {
  if {![info exists guarded_blocks] || [[$inst getMaster] getName] ni $guarded_blocks} {
    continue
  }
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set upper [expr {[$box yMin] - [$inst_box yMin] > [$inst_box yMax] - [$box yMax]}]
      set y [expr {$upper ? [$inst_box yMax] : [$inst_box yMin] - [$diode_master getHeight]}]
      place_diode "block_diode_[$inst getName]_[[$iterm getMTerm] getName]" [$box xMin] $y $net
      incr guarded
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [[$load_inst getMaster] isBlock] || [$load_inst getMaster] eq $diode_master} {
        continue
      }
      set location [$load_inst getLocation]
      place_diode "load_diode_[$load_inst getName]_[[$load getMTerm] getName]" \
        [lindex $location 0] [lindex $location 1] $net
      incr guarded
    }
  }
}
global_connect
detailed_placement
puts "global route: $diodes port diodes placed"
if {$guarded} {
  puts "global route: $guarded diodes placed at the edges of guarded blocks"
}

# Route
# Metal2 is cut most, because crowding it slows detailed routing most.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give the pin channels their full horizontal layers
# Every net of a channel leaves it east on Metal3 or Metal5, so the channels
# and their mouths keep the tracks that the layer adjustment takes elsewhere.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
}
set sram_boxes [lsort -real -index 1 $sram_boxes]
foreach lower [lrange $sram_boxes 0 end-1] upper [lrange $sram_boxes 1 end] {
  if {[lindex $upper 1] - [lindex $lower 3] < $pin_channel / 2} {
    continue
  }
  set region [list [lindex $lower 0] [lindex $lower 3] [expr {[lindex $lower 2] + $channel_mouth}] [lindex $upper 1]]
  foreach {layer adjustment} $channel_adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "global route: pin channel [lmap value $region { format %.1f $value }] keeps its horizontal tracks"
}
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
puts [format "global route: before repair, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "global route: after repair, worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/global_route_timing.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/global_route_timing.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $build/reports/global_route_timing.txt

write_db $build/8_global_route.odb
