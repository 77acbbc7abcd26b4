# Clock tree

source flow/setup.tcl
source flow/config_$design.tcl
read_db $build/6_place.odb
read_repair_corners
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Release the placement regions
# Every cell is placed by now. The legalizer keeps a cell outside every region
# that does not hold it, so tree and repair buffers would be pushed out of a
# region's rows, far from their sinks.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

set clock_port [$block findBTerm core_clk]
set clock_root [$clock_port getNet]

# Take the SRAM clock pins off the register tree
# The SRAMs are clocked ahead of the registers from a branch of their own,
# which gives time to the read path and to hold at the SRAM inputs together.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $clock_root} {
      error "cts: [$inst getName]/A_CLK is not on the clock port's net"
    }
    $pin disconnect
    lappend sram_clocks $pin
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the register tree"

# Build the register tree
# The fanout limit of 8 binds the leaves, and the skew bound keeps the tree
# from spending skew on data paths.
set cts_options {}
if {[info exists cts_sink_buffers]} {
  lappend cts_options -sink_clustering_buffer $cts_sink_buffers
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_options

# Place a clock buffer and wire it
proc clock_buffer {name location input output {master ""}} {
  if {$master eq ""} {
    set master $::cts_root_buffer
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Branch for the SRAMs
# One buffer under the clock port feeds one beside the middle of the column,
# which drives a leaf buffer at each SRAM's clock pin, so that every pin sees
# a sharp edge. A level without SRAMs builds no branch.
if {[llength $sram_clocks]} {
  set column_x 0
  set column_y {}
  foreach pin $sram_clocks {
    set box [$pin getBBox]
    set column_x [expr {max($column_x, [ord::dbu_to_microns [$box xMax]])}]
    lappend column_y [ord::dbu_to_microns [$box yMin]]
  }
  set column_middle [expr {([tcl::mathfunc::min {*}$column_y] + [tcl::mathfunc::max {*}$column_y]) / 2.0}]
  set port_box [$clock_port getBBox]
  set port_x [ord::dbu_to_microns [$port_box xMin]]
  set port_y [expr {[ord::dbu_to_microns [$port_box yMin]] - 30.0}]
  set sram_net [odb::dbNet_create $block sram_clock]
  set feed_net [odb::dbNet_create $block sram_clock_feed]
  foreach net [list $sram_net $feed_net] {
    $net setSigType CLOCK
  }
  foreach pin $sram_clocks {
    set macro [$pin getInst]
    set macro_box [$macro getBBox]
    set pin_box [$pin getBBox]
    set below [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
    set y [expr {$below ? [$macro_box yMin] - [ord::microns_to_dbu 11.34] : [$macro_box yMax] + [ord::microns_to_dbu 7.56]}]
    set leaf_net [odb::dbNet_create $block "sram_clock_[$macro getId]"]
    $leaf_net setSigType CLOCK
    $pin connect $leaf_net
    clock_buffer "sram_clock_leaf_[$macro getId]" [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns $y]] \
      $sram_net $leaf_net $cts_leaf_buffer
  }
  clock_buffer sram_clock_column [list [expr {$column_x + 30.0}] $column_middle] $feed_net $sram_net
  clock_buffer sram_clock_head [list $port_x $port_y] $clock_root $feed_net
  detailed_placement
  estimate_parasitics -placement

  # Clock pin latency at the slow corner, mean over a list of pins
  proc mean_latency {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
      }
    }
    expr {$count ? $total / $count : 0.0}
  }

  # Hold the SRAMs' lead over the registers
  # Each delay buffer at the head of the branch takes about 0.1 ns off the lead.
  set register_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[get_property [$pin instance] is_macro] ? [continue] : $pin}
  }]
  set sram_pins [lmap pin $sram_clocks { get_pins [[$pin getInst] getName]/A_CLK }]
  set register_latency [mean_latency $register_pins]
  set sram_latency [mean_latency $sram_pins]
  set delays 0
  while {$register_latency - $sram_latency > $sram_clock_lead + 0.05 && $delays < 16} {
    incr delays
    set delay_net [odb::dbNet_create $block sram_clock_delayed$delays]
    $delay_net setSigType CLOCK
    set head [$block findInst sram_clock_head]
    set output [[$head findITerm X] getNet]
    [$head findITerm X] disconnect
    [$head findITerm X] connect $delay_net
    clock_buffer sram_clock_delay$delays [list $port_x [expr {$port_y - 4.0 * $delays}]] $delay_net $output
    detailed_placement
    estimate_parasitics -placement
    set sram_latency [mean_latency $sram_pins]
  }
  puts [format "cts: registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns with %d delay buffers" \
    $register_latency $sram_latency [expr {$register_latency - $sram_latency}] $delays]
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: worst setup %.3f ns, worst hold %.3f ns over both corners" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Check that every clock gate's test enable hangs on the scan_en tree
# Repair builds that tree of buffers and inverter pairs, and hold repair may
# add delay cells to it, so the trace passes all three, counts the inverters
# and wants an even number of them.
proc scan_enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set gates 0
set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
    if {![scan_enable_source [[$inst findITerm SCE] getNet]]} {
      lappend strays [$inst getName]
    }
  }
}
if {[llength $strays]} {
  error "cts: [llength $strays] clock gates have a test enable off the scan_en tree, such as [lindex $strays 0]"
}
puts "cts: $gates clock gates take scan_en on their test enable"

# Compare the registers with the engines' registers
# An engine's registers follow its clock pin by the clock tree latency that
# its slow timing view gives over the pin's slew, which the tree builder
# balances the level's own registers against.
proc view_latency {instance pin} {
  set file [open $::engine_views/t1_engine_slow.lib]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $pin]
  if {![regexp $pattern $text -> template values]} {
    error "cts: the engine's view gives no clock tree latency at $pin"
  }
  set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"} $template]
  regexp $pattern $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  set slew [get_property [get_pins $instance/$pin] slew_max_rise]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set share [expr {($slew - [lindex $slews $index-1]) / ([lindex $slews $index] - [lindex $slews $index-1])}]
  expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}
}
if {[llength $engines]} {
  set arrivals [lmap pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
    expr {[get_property [$pin instance] is_macro] ? [continue] : [get_property $pin arrival_max_rise]}
  }]
  puts [format "cts: the level's registers at %.3f ns on average, from %.3f to %.3f ns" \
    [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach engine $engines {
    set pin_arrival [get_property [get_pins $engine/core_clk] arrival_max_rise]
    set inside [view_latency $engine core_clk]
    puts [format "cts: %s registers at %.3f ns, its pin at %.3f ns and %.3f ns inside" \
      $engine [expr {$pin_arrival + $inside}] $pin_arrival $inside]
  }
}

# Report the tree
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $build/reports/cts_timing.txt

write_db $build/7_cts.odb
