# Functional ECO of the routed engine

source flow/setup.tcl
source flow/config_$design.tcl
source eco/common.tcl
source eco/config_$design.tcl
set start_dir $::env(START_DIR)
set start_time [clock seconds]

# Repair settings of the functional ECO
# The first round sizes the new cells on wires that are not yet routed, and
# the later rounds may also buffer them on the routed extraction.
set eco_setup_options {}
set eco_rounds 3

# Hold repair mends misses alone. With a positive margin the resizer also pads
# about 50 endpoints of the new logic that meet hold by more than the start
# layout's worst (+0.084 ns), and every buffer counts against the change
# budget. The rounds still stop only above the hold floor.
set eco_hold_margin -0.001

# Read the kit-update layout at both repair corners
read_db $start_dir/final.odb
read_repair_corners
set ::clock_tree_built 1
unset -nocomplain repair_max_slew
read_constraints
read_derived_wires
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

source $::env(PATCH_FILE)

source eco/eco2_procs.tcl

# Net of a port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco2: no port $name"
  }
  return [$bterm getNet]
}

# Net of a reference in the patch
# Frozen nets are found at their driver's pin, which repair buffering leaves
# in place, and new nets are made once under a name of the ECO's own.
set new_nets {}
proc patch_net {ref} {
  if {[dict exists $ref old]} {
    set driver [dict get $ref driver]
    if {$driver ne "null"} {
      lassign $driver name pin
      if {$name eq "port"} {
        return [port_net $pin]
      }
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block "eco2_[$inst getName]_$pin"]
          $iterm connect $net
        }
        return $net
      }
    }
    set net [$::block findNet [dict get $ref old]]
    if {$net eq "NULL"} {
      error "eco2: frozen net [dict get $ref old] is not in the layout"
    }
    return $net
  }
  if {[dict exists $ref port]} {
    return [port_net [dict get $ref port]]
  }
  if {[dict exists $ref register]} {
    set key "[dict get $ref register]/[dict get $ref pin]"
  } elseif {[dict exists $ref new]} {
    set key [dict get $ref new]
  } elseif {[dict exists $ref const]} {
    set key "const_[dict get $ref const]"
    if {![dict exists $::new_nets $key]} {
      set master [expr {[dict get $ref const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco2_tie_[dict get $ref const]"]
      set net [odb::dbNet_create $::block "eco2_const_[dict get $ref const]"]
      [$tie findITerm [expr {[dict get $ref const] ? "L_HI" : "L_LO"}]] connect $net
      dict set ::new_nets $key $net
    }
    return [dict get $::new_nets $key]
  } else {
    error "eco2: unknown reference $ref"
  }
  if {![dict exists $::new_nets $key]} {
    set name "eco2_[string map {/ _ . _ \[ _ \] _ \$ _} $key]"
    dict set ::new_nets $key [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $key]
}

# Scan twin of each flop
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Time the start layout on the new capacitance
set start_places [cell_places]
read_extracted_wires $build/eco_spef/start {slow fast}
set rounds [open $build/reports/eco_rounds.txt w]
set line [format "eco2: start layout, setup %.3f ns, TNS %.3f ns, hold %.3f ns over both corners" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $line
puts $rounds $line

# Set the router's layers as the flow does
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
set places [cell_places]
set pins [net_pins]
global_route -start_incremental

# Name of an instance as the database holds it, with its brackets escaped as
# the netlist reader leaves them, so that DEF and Verilog write it alike
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Create the new cells of the patch
set unit [dict get $patch unit]
set created {}
dict for {name cell} [dict get $patch cells] {
  if {[string first "$unit." $name] == 0} {
    set inst_name "$unit.eco2[string range $name [string length "$unit."] end]"
  } else {
    set inst_name "$unit.eco2_from_[string map {. _} $name]"
  }
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco2: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco2: cannot create $inst_name"
  }
  dict set created $name $inst
}
set new_registers {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set master_name [dict get $register master]
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco2: cannot create $name"
  }
  lappend new_registers $inst $register
}
puts "eco2: created [dict size $created] cells and [expr {[llength $new_registers] / 2}] registers"

# Connect them
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {$net eq "NULL"} {
    error "eco2: no net for [$inst getName]/$pin"
  }
  $iterm connect $net
}
dict for {name cell} [dict get $patch cells] {
  set inst [dict get $created $name]
  dict for {pin ref} [dict get $cell pins] {
    if {[catch {attach $inst $pin [patch_net $ref]} message]} {
      error "eco2: $name/$pin from $ref: $message"
    }
  }
}
foreach {inst register} $new_registers {
  dict for {pin ref} [dict get $register pins] {
    if {$pin eq "Q"} {
      set ref [dict create register [dict get $register name] pin Q]
    }
    attach $inst $pin [patch_net $ref]
  }
}

# Move the changed register inputs onto their new nets
set moved_inputs 0
foreach endpoint [dict get $patch endpoints] {
  set inst [$block findInst [dict get $endpoint instance]]
  if {$inst eq "NULL"} {
    error "eco2: register [dict get $endpoint instance] is not in the layout"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  $iterm disconnect
  $iterm connect [patch_net [dict get $endpoint net]]
  incr moved_inputs
}
puts "eco2: $moved_inputs register inputs moved to the patch"

# Remove the logic that no longer drives anything
# Antenna diodes on such a net go with it. Registers, clock cells, SRAMs
# and ports stay whatever they drive.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set removed {}
for {set pass 1} {$pass <= 50} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set name [$master getName]
    if {[string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name] || [string match sg13g2_antenna* $name]
        || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $outputs]} {
      continue
    }
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![unloaded $net]} {
        set live 1
      }
    }
    if {!$live} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]} }]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      set driven 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
      if {!$driven && [unloaded $net]} {
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {[string match sg13g2_antenna* [[$cell getMaster] getName]]} {
            lappend removed [$cell getName]
            odb::dbInst_destroy $cell
          }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}
set file [open $build/reports/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "eco2: removed [llength $removed] cells that drive nothing after the change"

# Place each new cell at the middle of the cells it connects to
proc middle {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set new_insts [concat [dict values $created] [lmap {inst register} $new_registers { set inst }]]
foreach tie [list [$block findInst eco2_tie_0] [$block findInst eco2_tie_1]] {
  if {$tie ne "NULL"} {
    lappend new_insts $tie
  }
}
for {set pass 1} {$pass <= 4} {incr pass} {
  foreach inst $new_insts {
    set place [middle $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
set fallback [[$block findInst [lindex [dict get [lindex $new_registers 1] clock like] 0]] getLocation]
set unplaced 0
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    $inst setLocation {*}$fallback
    $inst setPlacementStatus PLACED
    incr unplaced
  }
}
puts "eco2: placed [llength $new_insts] new cells, $unplaced of them beside the first new register's neighbour"

# Clock each new register from the leaf net of the nearest frozen register on
# the same clock whose leaf has room, behind the same clock gate where the
# patch names one, and
# thread the new registers into the scan chain after the first one's neighbour.
# The flop or port that followed that neighbour follows the last of them.
proc nearest_like {inst register} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance Inf
  foreach name [dict get $register clock like] {
    set other [$::block findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    # Keep each leaf of the tree within the library's fanout of eight
    set leaf [[$other findITerm CLK] getNet]
    if {[llength [$leaf getITerms]] > 8} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no register of the layout shares the clock of [$inst getName]"
  }
  return $best
}
proc follower {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [follower [$out getNet]]
          if {$next ne ""} {
            return $next
          }
        }
      }
    }
  }
  return ""
}
set clocked 0
set head ""
foreach {inst register} $new_registers {
  set like [nearest_like $inst $register]
  if {$head eq ""} {
    set head $like
  }
  [$inst findITerm CLK] connect [[$like findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$like findITerm SCE] getNet]
  incr clocked
}
puts "eco2: $clocked new registers clocked beside their nearest neighbours"
if {$head ne ""} {
  set net [[$head findITerm Q] getNet]
  set next [follower $net]
  if {$next eq ""} {
    error "eco2: no chain follows [$head getName]"
  }
  $next disconnect
  set ordered [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ax + $ay < $bx + $by ? -1 : $ax + $ay > $bx + $by ? 1 : 0}
  }}} [lmap {inst register} $new_registers { set inst }]]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $next connect $net
  puts "eco2: [llength $ordered] new registers chained after [$head getName]"
}


global_connect

# Hold every cell of the start layout out of repair and in its place, so
# that repair sizes and buffers only the new logic, and no start cell changes
# its size or place
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lappend held $inst [$inst isDoNotTouch] [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
puts "eco2: [expr {[llength $held] / 3}] cells of the start layout held out of repair"

# Legalize the new cells before the first repair
# The decoder's rows are nearly full, so legalizing moves some new cells by
# over 100 um from the middle of their pins. The first round then sizes them
# where they will stand, not where the wires would be short.
detailed_placement
check_placement -verbose
set moved 0
foreach inst $new_insts {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
}
puts "eco2: legalized $moved new cells before repair"

# Repair on the derived kit, place and route the changes
# The new nets have no extraction yet, so the first round repairs on the
# placement's estimate of every net, and the later rounds on a fresh
# extraction when the routed slack asks for them.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    remove_fillers
    set places [cell_places]
    set pins [net_pins]
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin {*}[expr {$round == 1 ? "-skip_buffering" : $eco_setup_options}]
  repair_timing -hold -hold_margin $eco_hold_margin
  puts [format "eco2: round %d repaired, setup %.3f ns, hold %.3f ns before routing" $round \
    [sta::worst_slack -max] [sta::worst_slack -min]]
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

  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  # Time the routed changes on a fresh extraction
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
close $rounds

# Size up leaf buffers that drive new registers with a slow clock edge
# A leaf near the decoder has no room, so a new register may take a leaf
# whose buffer stands 100 to 300 um away. Sign-off limits the clock slew to
# 150 ps at the typical corner, which this session does not load. On run
# 32's layout the clock pins' slew at the slow corner was 1.63 times that at
# the typical one (0.287 against 0.176 ns at the worst leaf, 0.201 against
# 0.123 ns at the next), so a new register's clock pin over 0.24 ns at the
# slow corner has its leaf buffer sized up one step, and the changed nets
# are routed again.
set clock_slew_slow 0.24
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [get_full_name $pin] $pin
}
set slow_leaves {}
foreach {inst register} $new_registers {
  set pin [dict get $clock_pins "[string map {\\ {}} [$inst getName]]/CLK"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  if {$slew > $clock_slew_slow && ![dict exists $slow_leaves $driver]} {
    dict set slow_leaves $driver $slew
    puts [format "eco2: clock slew %.3f ns at [$inst getName], from [$driver getName]" $slew]
  }
}
if {[dict size $slow_leaves]} {
  remove_fillers
  set places [cell_places]
  set pins [net_pins]
  dict for {driver slew} $slow_leaves {
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
      error "eco2: the leaf [$driver getName] is driven by $master, not a buffer"
    }
    $driver setDoNotTouch 0
    $driver swapMaster [$db findMaster sg13g2_buf_[expr {$size * 2}]]
    $driver setDoNotTouch 1
    $driver setPlacementStatus PLACED
    puts "eco2: leaf buffer [$driver getName] from $master to sg13g2_buf_[expr {$size * 2}]"
  }
  global_route -start_incremental
  set violations [route_changes $places $pins clock_slew]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  read_extracted_wires $build/eco_spef/clock_slew {slow fast}
  puts [format "eco2: leaf buffers sized, setup %.3f ns, TNS %.3f ns, hold %.3f ns over both corners, %d routing violations" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $violations]
  if {$violations > 0} {
    error "eco2: $violations routing violations after the leaf buffers were sized"
  }
}
foreach {inst touch status} $held {
  $inst setDoNotTouch $touch
  $inst setPlacementStatus $status
}

# Check that the SRAMs and pins stayed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $start_places $name] ne $place} {
      error "eco2: block $name moved from [dict get $start_places $name] to $place"
    }
  }
}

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
dict for {name place} $start_places {
  if {![dict exists $final_places $name]} {
    dict incr kinds removed
  }
}
set file [open $build/reports/eco_changes.txt w]
dict for {kind count} $kinds {
  puts $file "$kind $count"
}
close $file
puts "eco2: against the start layout: [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco2: done in [expr {[clock seconds] - $start_time}] s"
