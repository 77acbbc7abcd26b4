# Workload power of an estimated layout

set out $::env(POWER_OUT)
set level $::env(POWER_LEVEL)
set stage $::env(POWER_STAGE)
set minimum_annotated $::env(POWER_MIN_ANNOTATED)
set clock_gate $::env(POWER_CLOCK_GATE)

proc fail {text} {
  puts "power estimate: FAIL, $text"
  exit 1
}

# Netlist names with escaped brackets and dots, in one spelling
proc plain {name} {
  string map {\\ {}} $name
}

# Read the cells, the SRAM and the netlist of the layout
read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
if {[file size $out/outside_kit.txt] > 0} {
  puts "power estimate: cells that the derived kit lacks take the installed kit's Liberty"
  read_liberty $::env(POWER_FALLBACK_LIB)
}
set file [open $out/layout.v]
while {[gets $file line] >= 0 && ![regexp {^module (\S+)} $line -> top]} {}
close $file
read_verilog $out/layout.v
link_design $top
read_sdc $out/power.sdc

# Give each net the wire capacitance of the layout step
set nets {}
foreach net [get_nets *] {
  dict set nets [plain [get_full_name $net]] $net
}
set file [open $out/wires.tsv]
set loaded 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name capacitance
  if {![dict exists $nets [plain $name]]} {
    fail "net $name of the layout is not in its netlist"
  }
  set_load $capacitance [dict get $nets [plain $name]]
  incr loaded
}
close $file
puts "power estimate: wire capacitance on $loaded of [dict size $nets] nets"

# Read the activity of the engine's own nets
# The simulator records nets and leaves the cell models out, so every pin
# takes the activity of its net.
set scope [split $::env(POWER_SCOPE) /]
set file [open $::env(POWER_SAIF)]
set path {}
set duration 0
set scale 0
set read 0
set unknown 0
set annotated {}
set unknown_long 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> number unit]} {
    set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path [plain $name]
    continue
  }
  if {$line eq "(NET"} {
    lappend path NET
    continue
  }
  if {$line eq ")"} {
    set path [lrange $path 0 end-1]
    continue
  }
  if {$path ne [concat $scope NET]} {
    continue
  }
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown_time toggles]} {
    fail "unread line in $::env(POWER_SAIF): $line"
  }
  incr read
  if {![dict exists $nets [plain $name]]} {
    incr unknown
    continue
  }
  if {$duration == 0 || $scale == 0} {
    fail "no duration or time scale ahead of the nets in $::env(POWER_SAIF)"
  }
  if {$unknown_time > $duration / 2} {
    incr unknown_long
  }
  set pins [get_pins -quiet -of_objects [dict get $nets [plain $name]]]
  if {[llength $pins]} {
    set density [expr {$toggles / ($duration * $scale)}]
    set_power_activity -pins $pins -density $density -duty [expr {double($high) / $duration}]
    foreach pin $pins {
      dict set annotated $pin $density
    }
  }
}
close $file
set window_ns [expr {$duration * $scale}]
puts [format "power estimate: %d nets of %s over %.1f us, %d not in the netlist, %d unknown for more than half the run" \
  $read $::env(POWER_SCOPE) [expr {$window_ns / 1000.0}] $unknown $unknown_long]
if {$read == 0} {
  fail "no net of $::env(POWER_SCOPE) in $::env(POWER_SAIF)"
}

# Count the pins that have an activity of their own
report_activity_annotation > $out/annotation.txt
set file [open $out/annotation.txt]
set pin_count 0
set unannotated 0
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
    incr pin_count $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  }
}
close $file
set share [expr {$pin_count ? double($pin_count - $unannotated) / $pin_count : 0.0}]
puts [format "power estimate: %.1f%% of %d pins annotated" [expr {100.0 * $share}] $pin_count]
if {$share < $minimum_annotated} {
  fail [format "only %.1f%% of the pins are annotated, under %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $minimum_annotated}]]
}

# Check that every clock gate's output is in the activity
set gates [get_cells -quiet -filter "ref_name == $clock_gate" *]
set missing {}
set open_gates 0
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    if {![dict exists $annotated $pin]} {
      lappend missing [get_full_name $pin]
    } elseif {[dict get $annotated $pin] > 0} {
      incr open_gates
    }
  }
}
puts "power estimate: [llength $gates] clock gates ($clock_gate), $open_gates of them toggle in the workload"
if {[llength $gates] == 0} {
  fail "no clock gate $clock_gate in the netlist"
}
if {[llength $missing]} {
  fail "[llength $missing] clock gate outputs have no activity, such as [lindex $missing 0]"
}

# Report the groups
# The design's power comes as four figures (internal, switching, leakage,
# total) for the whole design, then sequential, combinational, clock, macro
# and pad cells.
set scene [sta::cmd_scene]
set figures [sta::design_power $scene]
set groups {}
foreach group {total sequential combinational clock macro pad} {
  dict set groups $group [lrange $figures 0 3]
  set figures [lrange $figures 4 end]
}
set sum 0.0
foreach group {sequential combinational clock macro pad} {
  set sum [expr {$sum + [lindex [dict get $groups $group] 3]}]
}
set total [lindex [dict get $groups total] 3]
if {abs($sum - $total) > 1e-3 * $total} {
  fail "the groups add up to $sum W against a total of $total W"
}
proc milliwatts {groups group {index 3}} {
  expr {1000.0 * [lindex [dict get $groups $group] $index]}
}

# Write the instance table
set rows {}
foreach inst [get_cells *] {
  lappend rows [list [plain [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
}
set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row [lsort -index 0 $rows] {
  puts $file [join $row \t]
}
close $file
puts "power estimate: [llength $rows] instances in $out/instances.tsv"

# Write the summary
set file [open $out/power.txt w]
foreach group {total clock sequential combinational macro} {
  puts $file [format "%s_mw\t%.4f" $group [milliwatts $groups $group]]
}
puts $file [format "internal_mw\t%.4f" [milliwatts $groups total 0]]
puts $file [format "switching_mw\t%.4f" [milliwatts $groups total 1]]
puts $file [format "leakage_mw\t%.4f" [milliwatts $groups total 2]]
puts $file [format "annotated_pct\t%.2f" [expr {100.0 * $share}]]
puts $file [format "window_ns\t%.1f" $window_ns]
puts $file "clock_gates\t[llength $gates]"
close $file
puts [format "power estimate: %s %s total %.2f mW (clock %.2f, sequential %.2f, combinational %.2f, macro %.2f)" \
  $level $stage [milliwatts $groups total] [milliwatts $groups clock] [milliwatts $groups sequential] \
  [milliwatts $groups combinational] [milliwatts $groups macro]]
