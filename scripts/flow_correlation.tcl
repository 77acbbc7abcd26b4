# Flow timing against sign-off's

source flow/setup.tcl
set mode $::env(MODE)
set signoff_dir $::env(SIGNOFF_DIR)
set count [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 20}]
set limit_ns [expr {[info exists ::env(LIMIT_NS)] ? $::env(LIMIT_NS) : 0.05}]
set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set out_dir $build/reports/correlation
file mkdir $out_dir

# Read sign-off's slack of every endpoint
# Rows of its timing facts: slack, side, check, ..., slack in ns, endpoint, startpoint.
set facts $signoff_dir/timing/$mode/$signoff_corner/sta.tsv
if {![file exists $facts]} {
  error "correlation: no timing facts at $facts"
}
set reference {max {} min {}}
set file [open $facts]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  if {[llength $fields] != 7} {
    error "correlation: unread line in $facts: $line"
  }
  lassign $fields - side check - slack endpoint
  if {$side ni {max min}} {
    error "correlation: unknown side $side in $facts"
  }
  set key $endpoint/$check
  if {![dict exists $reference $side $key] || $slack < [dict get $reference $side $key]} {
    dict set reference $side $key $slack
  }
}
close $file

# Pick the worst endpoints of each side
set worst {}
foreach side {max min} {
  set rows [lsort -real -index 1 [lmap {key slack} [dict get $reference $side] {list $key $slack}]]
  if {[llength $rows] < $count} {
    error "correlation: sign-off lists only [llength $rows] $side endpoints"
  }
  dict set worst $side [lrange $rows 0 [expr {$count - 1}]]
}

# Load the layout at one corner
read_db $build/final.odb
read_libraries
source $wire_rc_file
set_extraction_model

# Extract as the flow does, and scale the capacitance to the corner
set rules [expr {[info exists ::env(EXTRACTION_RULES)] ? $::env(EXTRACTION_RULES) : $extraction_rules}]
extract_parasitics -ext_model_file $rules
set nominal $out_dir/${mode}_${corner}_nominal.spef
write_spef $nominal
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

# Slack of one endpoint and check
proc endpoint_slack {key side} {
  set pin_name [file dirname $key]
  set check [file tail $key]
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $pin_name]
  }
  if {![llength $pins]} {
    return {}
  }
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# Compare each reading with sign-off's
set report [open $out_dir/${mode}_${corner}.txt w]
set status 0
foreach reading {nominal scaled} {
  if {$reading eq "scaled"} {
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
      error "correlation: no capacitance unit in $nominal"
    }
    set scaled $out_dir/${mode}_${corner}_scaled.spef
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    read_spef $scaled
  } else {
    read_spef $nominal
  }

  # Read the constraints against the built tree
  # Port budgets follow the registers' clock arrival, so they are read once
  # the wires are.
  set ::clock_tree_built 1
  read_sdc constraints/$design/$mode.sdc
  read_sdc constraints/$design/scan.sdc
  set_propagated_clock [all_clocks]
  foreach side {max min} {
    set worst_difference 0.0
    set sum 0.0
    foreach row [dict get $worst $side] {
      lassign $row key signoff_slack
      set flow_slack [endpoint_slack $key $side]
      if {$flow_slack eq ""} {
        puts $report "$reading $side $key: no path in the flow's timing"
        set status 1
        continue
      }
      set difference [expr {$flow_slack - $signoff_slack}]
      set sum [expr {$sum + $difference}]
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
      }
      puts $report [format "%-7s %-3s %8.3f %8.3f %+7.3f  %s" $reading $side $signoff_slack $flow_slack $difference $key]
    }
    set mean [expr {$sum / $count}]
    set verdict [expr {abs($worst_difference) <= $limit_ns ? "within" : "beyond"}]
    set line [format "flow correlation: %s %s %s corner, %s, %d worst %s endpoints, flow minus sign-off: mean %+.3f ns, largest %+.3f ns, %s %.3f ns" \
      $design $mode $corner $reading $count [dict get {max setup min hold} $side] $mean $worst_difference $verdict $limit_ns]
    puts $line
    puts $report $line
  }
}
close $report
if {$status} {
  error "correlation: endpoints that sign-off times have no path in the flow's timing"
}
