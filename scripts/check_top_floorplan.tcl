# Top channel, engine pin and latency check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "top floorplan check: miss: $text"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Set the limits
set channel_limit 30.0
set north_limit 4
set south_limit 4
set search_limit 8

# List engine pins by planned edge
# An engine pin that matches neither list has no planned edge and fails.
set north_pins {core_clk core_rst_n in_* scan_en test_mode scan_in*}
set south_pins {out_* scan_out*}

# Find the engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "t1_engine"} {
    lappend engines [list $inst [[$inst getBBox] xMin]]
  }
}
set engines [lmap entry [lsort -integer -index 1 $engines] { lindex $entry 0 }]
if {[llength $engines] != 4} {
  fail "expected four t1_engine instances, found [llength $engines]"
}
puts "top floorplan check: [llength $engines] engines, west to east: [lmap inst $engines { $inst getName }]"

# Measure the channels
set previous ""
foreach inst $engines {
  if {$previous ne ""} {
    set box [$inst getBBox]
    set west [$previous getBBox]
    set channel [um [expr {[$box xMin] - [$west xMax]}]]
    set overlap [expr {min([$box yMax], [$west yMax]) - max([$box yMin], [$west yMin])}]
    puts [format "top floorplan check: channel %s to %s: %.2f um (at most %.1f)" [$previous getName] [$inst getName] $channel $channel_limit]
    if {$channel > $channel_limit} {
      fail [format "channel between %s and %s is %.2f um, over %.1f um" [$previous getName] [$inst getName] $channel $channel_limit]
    }
    if {$channel < 0 || $overlap <= 0} {
      fail "engines [$previous getName] and [$inst getName] do not face each other across a channel"
    }
  }
  set previous $inst
}

# Find the edge nearest to a pin
proc nearest_edge {inst iterm} {
  set box [$iterm getBBox]
  set outline [$inst getBBox]
  set sides [list \
    north [expr {[$outline yMax] - [$box yMax]}] south [expr {[$box yMin] - [$outline yMin]}] \
    west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}]]
  lindex [lsort -integer -stride 2 -index 1 $sides] 0
}

# Check the engine pin edges
foreach inst $engines {
  set counts [dict create north 0 south 0]
  set off {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set want ""
    foreach {side patterns} [list north $north_pins south $south_pins] {
      foreach pattern $patterns {
        if {$want eq "" && [string match $pattern $name]} {
          set want $side
        }
      }
    }
    set have [nearest_edge $inst $iterm]
    if {$want eq ""} {
      lappend off "$name with no planned edge"
    } elseif {$have ne $want} {
      lappend off "$name on the $have edge"
    } else {
      dict incr counts $want
    }
  }
  puts "top floorplan check: [$inst getName] pins: [dict get $counts north] north and [dict get $counts south] south on their planned edges, [llength $off] elsewhere"
  if {[llength $off]} {
    fail "[$inst getName] has [llength $off] pins off their planned edges, such as [join [lrange $off 0 2] {, }]"
  }
}

# Classify an instance for the stage count
# A register passes data from D to its outputs in one stage. Scan data,
# enables, clocks and resets carry no data, so a path never enters there. A
# clock gate ends a path, because its output is a clock.
set kinds [dict create]
proc kind_of {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set pins [lmap mterm [$master getMTerms] { $mterm getName }]
  if {[$master isBlock]} {
    set kind block
  } elseif {"D" in $pins && "CLK" in $pins} {
    set kind register
  } elseif {"CLK" in $pins || "GATE" in $pins || "GATE_N" in $pins} {
    set kind stop
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  return $kind
}

# Count the fewest register stages from one net
# Nets are settled one stage at a time: logic adds no stage and a register
# adds one. The result maps "instance pin" or "port" to its stage count.
proc stage_counts {start limit} {
  set settled [dict create]
  set reached [dict create]
  set frontier [list $start]
  for {set stage 0} {$stage <= $limit && [llength $frontier]} {incr stage} {
    set queue $frontier
    set frontier {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      if {[dict exists $settled $net]} {
        continue
      }
      dict set settled $net $stage
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![dict exists $reached [$bterm getName]]} {
          dict set reached [$bterm getName] $stage
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [kind_of $inst] {
          block {
            set key "[$inst getName] $pin"
            if {![dict exists $reached $key]} {
              dict set reached $key $stage
            }
          }
          logic {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
          register {
            if {$pin eq "D"} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend frontier [$output getNet]
                }
              }
            }
          }
        }
      }
    }
  }
  return $reached
}

# Pair each source with the sink of the same bit
set north_pairs {{cs_valid in_valid} {cs_last in_last}}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pairs [list "cs_data\[$bit\]" "in_data\[$bit\]"]
}
set south_pairs {{out_valid cf_valid} {out_last cf_last} {out_skipped cf_skipped}}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south_pairs [list "out_data\[$bit\]" "cf_data\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south_pairs [list "out_tag\[$bit\]" "cf_tag\[$bit\]"]
}

# Count the north latency
# The count is the fewest register stages on any path, which is the latency
# without contention, plus the engine's own input register.
foreach inst $engines {
  dict set north_worst [$inst getName] [list 0 ""]
  dict set north_least [$inst getName] 99
}
foreach pair $north_pairs {
  lassign $pair port pin
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "top port $port is missing or unconnected"
    continue
  }
  set reached [stage_counts [$bterm getNet] $search_limit]
  foreach inst $engines {
    set name [$inst getName]
    if {![dict exists $reached "$name $pin"]} {
      fail "no path within $search_limit register stages from $port to $name/$pin"
      continue
    }
    set stages [expr {[dict get $reached "$name $pin"] + 1}]
    dict set north_least $name [expr {min($stages, [dict get $north_least $name])}]
    if {$stages > [lindex [dict get $north_worst $name] 0]} {
      dict set north_worst $name [list $stages "$port to $pin"]
    }
  }
}
dict for {name worst} $north_worst {
  lassign $worst stages where
  puts "top floorplan check: north latency $name: $stages register stages with the engine's input register (at most $north_limit), worst on $where, fewest [dict get $north_least $name]"
  if {$stages > $north_limit} {
    fail "north latency to $name is $stages register stages on $where, over $north_limit"
  }
}

# Count the south latency
# The engine's output register launches the beat, so the count is the top's
# register stages alone, as the specification counts it.
foreach inst $engines {
  set name [$inst getName]
  set worst 0
  set least 99
  set where ""
  foreach pair $south_pairs {
    lassign $pair pin port
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "$name/$pin is missing or unconnected"
      continue
    }
    set reached [stage_counts [$iterm getNet] $search_limit]
    if {![dict exists $reached $port]} {
      fail "no path within $search_limit register stages from $name/$pin to $port"
      continue
    }
    set stages [dict get $reached $port]
    set least [expr {min($stages, $least)}]
    if {$stages > $worst} {
      set worst $stages
      set where "$pin to $port"
    }
  }
  puts "top floorplan check: south latency $name: $worst register stages after the engine's output register (at most $south_limit), worst on $where, fewest $least"
  if {$worst > $south_limit} {
    fail "south latency from $name is $worst register stages on $where, over $south_limit"
  }
}

# Give the verdict
if {[llength $failures]} {
  puts "top floorplan check: [llength $failures] misses"
  puts "top floorplan check: FAIL"
  exit 1
}
puts "top floorplan check: PASS"
