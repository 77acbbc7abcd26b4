# Kit-update ECO of a routed level

source flow/setup.tcl
source flow/config_$design.tcl
source eco/common.tcl
source eco/config_$design.tcl
set frozen $::env(FROZEN_DIR)
set start_time [clock seconds]

# Read the frozen layout at both repair corners
# The flow's own slew limit stays out of the ECO, which times the wires with
# sign-off's capacitance from the start. Repair for that limit buffered the
# long read nets of bank 0, whose routes run round the SRAM column, and those
# buffers came out up to 1.2 ns late once routed.
read_db $frozen/final.odb
read_repair_corners
set ::clock_tree_built 1
unset -nocomplain repair_max_slew
read_constraints
read_derived_wires
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]
set block [ord::get_db_block]
file mkdir $build/reports

# Placement of every cell but the fillers
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Count the violations in a router report
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Legalize the changed cells and route their nets again
# Cells left as they were are locked while the legalizer runs, so only new
# and resized cells move. Every net whose pins changed or moved loses its
# wires, and the incremental global route started by the caller gives it
# new guides.
proc route_changes {places pins label} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || ![dict exists $places $name]} {
      continue
    }
    if {[dict get $places $name] eq [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Find the nets to route again
  set nets {}
  set now [cell_places]
  dict for {name place} $now {
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  dict for {name names} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
      dict set nets $name 1
    }
  }
  set wires 0
  foreach name [dict keys $nets] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco: $label: [dict size $nets] nets changed, $wires of them lost their wires"
  global_route -end_incremental

  # Route
  set report $::build/reports/eco_route_drc_$label.rpt
  detailed_route -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer $::top_routing_layer \
    -droute_time_limit $::route_time_limit -verbose 1
  set violations [route_violations $report]
  puts "eco: $label: $violations routing violations"
  return $violations
}

# Pick a replacement for a banned delay cell
# Each candidate is tried in place, and the first that keeps both margins on
# the cell's output stays. Failing that, the one nearest to them stays.
proc replace_delay_cell {inst} {
  set name [$inst getName]
  set best ""
  set best_score -1e9
  foreach candidate $::delay_candidates {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    set pin [get_pins -of_objects [get_cells [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]] -filter "direction == output"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set score [expr {min($setup - $::eco_setup_margin, $hold - $::eco_hold_margin)}]
    if {$score >= 0} {
      return $candidate
    }
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return $best
}

# Note the frozen layout
set frozen_places [cell_places]

# Time the frozen layout on the new capacitance
read_extracted_wires $build/eco_spef/frozen {slow fast}
set rounds [open $build/reports/eco_rounds.txt w]
set line [format "eco: frozen layout on the new capacitance, setup %.3f ns, TNS %.3f ns, hold %.3f ns over both corners" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $line
puts $rounds $line

# Set the router's layers as the flow does
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  remove_fillers
  set places [cell_places]
  set pins [net_pins]
  global_route -start_incremental

  # Replace the banned cells in place
  # The kit has no other four-input multiplexer, so one of those stops the ECO.
  if {$round == 1} {
    set replaced {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $banned_cells} {
        continue
      }
      if {[dict exists $banned_replacements $master]} {
        set replacement [dict get $banned_replacements $master]
        $inst swapMaster [[ord::get_db] findMaster $replacement]
      } elseif {[string match sg13g2_dlygate4sd1_* $master]} {
        set replacement [replace_delay_cell $inst]
      } else {
        error "eco: no replacement for $master ([$inst getName])"
      }
      dict incr replaced "$master -> $replacement"
    }
    dict for {change count} $replaced {
      puts "eco: replaced $count $change"
    }
    puts [format "eco: after the replacements, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
  }

  # Repair on the extracted wires at both corners
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
  repair_timing -hold -hold_margin $eco_hold_margin
  puts [format "eco: round %d repaired, setup %.3f ns, hold %.3f ns before routing" $round \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  # Place and route the changes
  set violations [route_changes $places $pins round$round]

  # Repair antennas on the new wires
  set antennas [check_antennas -report_file $build/reports/eco_antenna_round$round.txt]
  for {set pass 1} {$antennas > 0 && $pass <= 2} {incr pass} {
    set before_places [cell_places]
    set before_pins [net_pins]
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    set violations [route_changes $before_places $before_pins round${round}_antenna$pass]
    set antennas [check_antennas -report_file $build/reports/eco_antenna_round${round}_$pass.txt]
  }

  # Fill the rows
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  # Time the routed changes on a fresh extraction
  read_extracted_wires $build/eco_spef/round$round {slow fast}
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set line [format "eco: round %d routed, setup %.3f ns, TNS %.3f ns, hold %.3f ns over both corners, %d routing violations, %d antenna violations" \
    $round $setup [sta::total_negative_slack -max] $hold $violations $antennas]
  puts $line
  puts $rounds $line
  if {$setup >= $eco_setup_floor && $hold >= $eco_hold_floor && $violations == 0 && $antennas == 0} {
    break
  }
}
close $rounds

# Check that the SRAMs, engines and pins stayed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $frozen_places $name] ne $place} {
      error "eco: block $name moved from [dict get $frozen_places $name] to $place"
    }
  }
}

# Count the changes against the frozen layout
set final_places [cell_places]
set kinds {added 0 removed 0 resized 0 moved 0 replaced 0}
dict for {name place} $final_places {
  if {![dict exists $frozen_places $name]} {
    dict incr kinds added
  } elseif {[lindex [dict get $frozen_places $name] 0] ne [lindex $place 0]} {
    dict incr kinds [expr {[lindex [dict get $frozen_places $name] 0] in $banned_cells ? "replaced" : "resized"}]
  } elseif {[dict get $frozen_places $name] ne $place} {
    dict incr kinds moved
  }
}
dict for {name place} $frozen_places {
  if {![dict exists $final_places $name]} {
    dict incr kinds removed
  }
}
set file [open $build/reports/eco_changes.txt w]
dict for {kind count} $kinds {
  puts $file "$kind $count"
}
close $file
puts "eco: against the frozen layout: [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"

# Write the layout for sign-off and streaming
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
