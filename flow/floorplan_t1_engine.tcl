# Engine floorplan

source flow/setup.tcl
source flow/config_t1_engine.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $build/synth/netlist.v
link_design $design
read_constraints

# Check the frozen core against the netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core, not %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/tracks.tcl

# Sort the SRAMs by the unit that owns them
proc sram_named {srams pattern} {
  set found [lsearch -all -inline -regexp [lmap inst $srams { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "floorplan: expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set segment_store [sram_named $srams {seg}]
set banks [lsort -dictionary [lsearch -all -inline -not -regexp [lmap inst $srams { $inst getName }] {seg}]]
if {[llength $banks] != 4} {
  error "floorplan: expected four bank SRAMs, found [llength $banks]"
}

# Stack the column from the south
# Facing pairs share one pin channel: bank 2 (MX) faces bank 1 (R0), bank 0
# (MX) faces the segment store (R0), and bank 3 faces the drain below it.
set sram_width 784.48
set sram_height 118.78
set column_height [expr {5 * $sram_height + 2 * $pin_channel + 2 * $back_gap}]
set drain_height [expr {$core_height - $column_height - $top_margin}]
if {$drain_height < $pin_channel} {
  error "floorplan: drain region of $drain_height um is below one pin channel"
}
set x0 $core_margin_x
set y [expr {$core_margin_y + $drain_height}]
set column {}
set block [ord::get_db_block]
foreach {sram orient after} [list \
    [lindex $banks 3] R0 $back_gap \
    [lindex $banks 2] MX $pin_channel \
    [lindex $banks 1] R0 $back_gap \
    [lindex $banks 0] MX $pin_channel \
    $segment_store R0 0.0] {
  place_macro -macro_name $sram -location [list $x0 $y] -orientation $orient
  set box [[$block findInst $sram] getBBox]
  lappend column [list $sram $orient [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMin]]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + $after}]
}

# Keep-outs
# Place macros land on the track grid, so the keep-outs follow where they
# stand rather than where they were asked to go.
set column_west [lindex $column 0 3]
set column_east [expr {$column_west + $sram_width}]
foreach entry $column {
  lassign $entry sram orient y_low
  set y_high [expr {$y_low + $sram_height}]
  create_blockage -region [list [expr {max($x0, $column_west - $sram_halo)}] [expr {$y_low - $sram_halo}] \
    [expr {$column_east + $sram_halo}] [expr {$y_high + $sram_halo}]]
}

# Keep Metal1 wires out of the keep-outs
# The SRAM's edge holds wide Metal1, and router wires in the placement keep-out
# broke the wide-metal spacing rule M1.e there. Its pins are on Metal2.
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach entry $column {
  lassign $entry sram orient y_low
  set y_high [expr {$y_low + $sram_height}]
  odb::dbObstruction_create $block $metal1 \
    [ord::microns_to_dbu [expr {max($x0, $column_west - $sram_halo)}]] [ord::microns_to_dbu [expr {$y_low - $sram_halo}]] \
    [ord::microns_to_dbu [expr {$column_east + $sram_halo}]] [ord::microns_to_dbu [expr {$y_high + $sram_halo}]]
}

# Fill the gaps between backs, which carry no pins
foreach y_low [list [expr {[lindex $column 0 2] + $sram_height}] [expr {[lindex $column 2 2] + $sram_height}]] {
  create_blockage -region [list $x0 $y_low $column_east [expr {$y_low + $back_gap}]]
}

# Thin the pin channels so that their wires reach the logic region
# Only the capture flops and the drivers of SRAM inputs belong there.
foreach index {1 3} {
  set y_low [expr {[lindex $column $index 2] + $sram_height}]
  create_blockage -region [list $x0 $y_low $column_east [expr {$y_low + $pin_channel}]] -max_density $channel_density
}

# Rows
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# Inputs and the clock enter on the north edge and beats leave on the south
# edge, both over the logic region east of the column.
set logic_west [expr {$column_east + 20.0}]
set logic_east [expr {$core_margin_x + $core_width - 10.0}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$logic_west-$logic_east
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$logic_west-$logic_east
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 1.92
if {[info exists released_pins]} {
  source flow/released_pins.tcl
}

# Routing layers
set_routing_layers -signal $signal_layers

write_db $build/1_floorplan.odb
