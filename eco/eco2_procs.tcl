# Procedures of the functional ECO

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

# Legalize the new and resized cells and route the changed nets
# Cells left as they were stay locked while the legalizer runs, and every net
# whose pins changed or moved loses its wires before the incremental global
# route that the caller started ends.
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

  set nets {}
  dict for {name place} [cell_places] {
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
  puts "eco2: $label: [dict size $nets] nets changed, $wires of them lost their wires"
  global_route -end_incremental

  set report $::build/reports/eco_route_drc_$label.rpt
  detailed_route -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer $::top_routing_layer \
    -droute_time_limit $::route_time_limit -verbose 1
  set violations [route_violations $report]
  puts "eco2: $label: $violations routing violations"
  return $violations
}
