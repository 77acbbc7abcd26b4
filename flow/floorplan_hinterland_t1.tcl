# Top floorplan

source flow/setup.tcl
source flow/config_hinterland_t1.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $engine_views/t1_engine.lef
read_libraries
read_verilog $build/synth/netlist.v
link_design $design
read_constraints

# Check the engine's abstract against the frozen outline
set db [ord::get_db]
set engine_master [$db findMaster t1_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
if {abs($engine_width - [lindex $frozen_engine 0]) > 0.005 || abs($engine_height - [lindex $frozen_engine 1]) > 0.005} {
  error [format "floorplan: the engine's abstract is %.2f x %.2f um, not the frozen %.2f x %.2f um" \
    $engine_width $engine_height {*}$frozen_engine]
}
set needed_width [expr {$west_column + 4 * $engine_width + 3 * $engine_channel}]
set needed_height [expr {$south_strip + $engine_height + $north_strip}]
if {$core_width < $needed_width || $core_height < $needed_height} {
  error [format "floorplan: the frozen core of %.2f x %.2f um is below the %.2f x %.2f um that the engines and strips need" \
    $core_width $core_height $needed_width $needed_height]
}

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: engine %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $engine_width $engine_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source flow/tracks.tcl

# Engines in a row, west to east
set x [expr {$core_margin_x + $west_column}]
set y [expr {$core_margin_y + $south_strip}]
# The keep-outs follow where each engine lands on the grid.
set block [ord::get_db_block]
foreach engine $engines {
  place_macro -macro_name $engine -location [list $x $y] -orientation R0
  set box [[$block findInst $engine] getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $engine_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $engine_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $engine_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $engine_halo}]]
  set x [expr {$x + $engine_width + $engine_channel}]
}
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo

# Keep cells out of the channels between the engines
# A channel gives each upright layer only about 50 tracks between the strips.
# Port and repair buffers that the legalizer put there, for want of room in
# the strips, drew their wires up and down the channel and overflowed it.
foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$left_box xMax]] [ord::dbu_to_microns [$left_box yMin]] \
    [ord::dbu_to_microns [$right_box xMin]] [ord::dbu_to_microns [$right_box yMax]]]
}

# Cut the rows that abut an engine along its length
# The rail on such a row's engine side lies too close to the engine's
# obstruction for a via up to a TopMetal1 strap, so its cells would draw
# their current along Metal1 from the channels. The row keeps its pieces in
# the west column and the channels.
set clearance [ord::microns_to_dbu $rail_clearance]
set halo [ord::microns_to_dbu $engine_halo]
set cut 0
foreach site_row [$block getRows] {
  set row_box [$site_row getBBox]
  set spans {}
  foreach engine $engines {
    set box [[$block findInst $engine] getBBox]
    set below [expr {[$box yMin] - [$row_box yMax]}]
    set above [expr {[$row_box yMin] - [$box yMax]}]
    set across [expr {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]}]
    if {$across && ($below >= 0 && $below < $clearance || $above >= 0 && $above < $clearance)} {
      lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
  if {![llength $spans]} {
    continue
  }

  # Pieces of the row between the engines, on its site grid
  set site [$site_row getSite]
  set site_width [$site getWidth]
  set start [$row_box xMin]
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lappend pieces [list $start [lindex $span 0]]
    set start [expr {max($start, [lindex $span 1])}]
  }
  lappend pieces [list $start [$row_box xMax]]

  # Replace the row with its pieces
  set name [$site_row getName]
  set orient [$site_row getOrient]
  set origin [$row_box xMin]
  set y [$row_box yMin]
  odb::dbRow_destroy $site_row
  set index 0
  foreach piece $pieces {
    lassign $piece from to
    set from [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($to - $from) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block "${name}_[incr index]" $site $from $y $orient HORIZONTAL $sites $site_width
    }
  }
  incr cut
}
puts "floorplan: $cut rows beside the engines cut along their length"

# Unit regions
proc keep_in {name patterns box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp "^$pattern" $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: region $name holds $count cells"
}
set core_left [expr {$core_margin_x}]
set core_bottom [expr {$core_margin_y}]
set core_top [expr {$core_margin_y + $core_height}]
set engine_bottom [expr {$core_bottom + $south_strip}]
set engine_top [expr {$engine_bottom + $engine_height}]
set middle [expr {$die_width / 2.0}]

set row 3.78
set row_origin [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set first_row [expr {$row_origin + ceil(($engine_top + $engine_halo - $row_origin) / $row) * $row}]
set band_top [expr {$first_row + $repeater_rows * $row}]
foreach engine $engines {
  set box [[$block findInst $engine] getBBox]
  keep_in ${engine}_repeaters [list [format $engine_repeaters [lsearch $engines $engine]]] \
    [list [ord::dbu_to_microns [$box xMin]] $engine_top [ord::dbu_to_microns [$box xMax]] $band_top]
}
keep_in north_middle [concat [lmap unit $north_middle { string cat $unit {[./]} }] \
  [lmap register $north_middle_registers { string cat $register {(\$|$)} }]] \
  [list [expr {$middle - $middle_span / 2}] $band_top [expr {$middle + $middle_span / 2}] $core_top]
keep_in south_middle [concat [lmap unit $south_middle { string cat $unit {[./]} }] \
  [lmap register $south_middle_registers { string cat $register {(\$|$)} }]] \
  [list [expr {$middle - $middle_span / 2}] $core_bottom [expr {$middle + $middle_span / 2}] $engine_bottom]

# Add the test-mode multiplexer behind each strip reset register to its region
foreach register [concat $north_middle_registers $south_middle_registers] {
  set flops [lmap inst [$block getInsts] { expr {[regexp "^$register\\$" [$inst getName]] ? $inst : [continue]} }]
  if {[llength $flops] != 1} {
    error "floorplan: strip reset register $register found [llength $flops] times"
  }
  set flop [lindex $flops 0]
  set region [$flop getRegion]
  set added 0
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr added
    }
  }
  if {$added != 1} {
    error "floorplan: $register drives $added free cells, not its one multiplexer"
  }
  puts "floorplan: $register and its multiplexer kept in [$region getName]"
}
keep_in west_column [lmap unit $west_units { string cat $unit {[./]} }] \
  [list $core_left $core_bottom [expr {$core_left + $west_column}] $core_top]

# Give every reset pin that is tied off a tie cell of its own
# Synthesis ties the reset pins of all data-only flops to one tie cell, a net
# of 2,511 pins across the whole die. Placement buffered it into a tree whose
# buffers belonged to no region and stood at the strips' ends, up to 2.5 mm
# from the flops. Each new tie cell joins the region of its flop.
if {$split_reset_ties} {
  repair_tie_fanout sg13g2_tiehi/L_HI
}

# Add the units' logic that synthesis moved to the top level to their regions
# Synthesis hoists some of the header check and merge logic out of its units.
# Left free, those gates settled up to 1.3 mm from the region and in the
# engine channels. A gate joins a region when every regioned cell that it
# shares a net with lies in that one region, repeated so that chains of such
# gates follow. Registers, and gates that touch an engine or two regions,
# stay free.
set joined [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[[$other_inst getMaster] isBlock]} {
          lappend neighbours block
        } elseif {[$other_inst getRegion] ne "NULL"} {
          lappend neighbours [[$other_inst getRegion] getName]
        }
      }
    }
    set neighbours [lsort -unique $neighbours]
    if {[llength $neighbours] == 1 && $neighbours ne "block"} {
      [$block findRegion $neighbours] addInst $inst
      dict incr joined $neighbours
      set changed 1
    }
  }
}
dict for {name count} $joined {
  puts "floorplan: $count top-level gates joined region $name"
}

# Pins
# The codestream enters at the middle of the north edge over the parser, the
# coefficients leave at the middle of the south edge under the merge, and the
# AHB, clocks, resets and scan enter on the west edge beside the west column.
set north_span [expr {0.48 * 4 * [llength [get_ports $north_pins]]}]
set south_span [expr {0.48 * 4 * [llength [get_ports $south_pins]]}]
set_io_pin_constraint -pin_names [get_ports $north_pins] \
  -region top:[expr {$middle - $north_span / 2}]-[expr {$middle + $north_span / 2}]
set_io_pin_constraint -pin_names [get_ports $south_pins] \
  -region bottom:[expr {$middle - $south_span / 2}]-[expr {$middle + $south_span / 2}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1.92
if {[info exists released_pins]} {
  source flow/released_pins.tcl
}

# Routing layers
set_routing_layers -signal $signal_layers

write_db $build/1_floorplan.odb
