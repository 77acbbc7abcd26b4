# Placement with repair

source flow/setup.tcl
source flow/config_$design.tcl
read_db $build/5_scan_stitch.odb
read_libraries
read_constraints
set_dont_use $dont_use_cells

# Keep the SRAM read data nets whole
# Timing-driven placement buffers some A_DOUT nets with inverter pairs, which the
# capture step below does not follow, so their flops stay where placement left
# them. A level that sets keep_read_nets keeps repair off those nets from here on.
if {[info exists keep_read_nets] && $keep_read_nets} {
  set kept 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "place: $kept SRAM read data nets kept from repair"
}

# Place again with timing, now that the chains are stitched
global_placement -timing_driven -incremental -density $placement_density -pad_left 1 -pad_right 1

# Remove buffer chains ahead of repair
# Timing-driven placement strings buffers along single-fanout nets, often a
# few microns apart, and repair keeps them. A level that sets
# remove_buffer_chains has them taken out here, so that repair buffers each
# such wire afresh. The list is checked before the call, because
# remove_buffers without one strips every buffer.
if {[info exists remove_buffer_chains] && $remove_buffer_chains} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "place: [llength $chained] buffers in single-fanout chains removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# Open the pin channels to legalization
# The legalizer treats a partial blockage as a full one and pushed every cell
# out of the channels, capture flops too, up to 785 um from their pins. Global
# placement has kept the channels at their density by now, so the partial
# blockages are removed here and the hard keep-outs stay.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "place: $opened pin channel blockages opened"

# Put each SRAM read capture flop at its pin
# The read data leaves about 2 ns of the period, so the flop that captures
# each A_DOUT bit stands in the pin channel right beside the pin, with the
# buffers that placement put between them taken out.
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]

# Flops and buffers behind one SRAM output
proc behind {net} {
  set flops {}
  set buffers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers [$inst getName]
      lassign [behind [[$inst findITerm X] getNet]] more_flops more_buffers
      lappend flops {*}$more_flops
      lappend buffers {*}$more_buffers
    } elseif {[string match sg13g2_*df* $master]} {
      lappend flops $inst
    }
  }
  list $flops $buffers
}

set capture {}
set between {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [behind [$iterm getNet]] flops buffers
    lappend between {*}$buffers
    foreach flop $flops {
      lappend capture [list $flop $iterm $macro_box]
    }
  }
}
if {[llength $between]} {
  remove_buffers {*}$between
}

# Keep repair off the read data nets
# The SRAM's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a value
# in farads under a unit of pF, and repair would put a buffer between every
# pin and its flop to meet it. The kit's own figure is 0.064 pF, which the
# flop at the pin keeps far below.
foreach entry $capture {
  [[lindex $entry 1] getNet] setDoNotTouch 1
}
foreach entry $capture {
  lassign $entry flop iterm macro_box
  set pin_box [$iterm getBBox]
  set below [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]
  set y [expr {$below ? [$macro_box yMin] - 3 * $row_height : [$macro_box yMax] + 2 * $row_height}]
  $flop setLocation [$pin_box xMin] $y
  $flop setPlacementStatus PLACED
}
puts "place: [llength $capture] capture flops put at their SRAM pins, [llength $between] buffers taken out"
detailed_placement
estimate_parasitics -placement

# Buffer the ports
# Every port meets a buffer, so that the top sees one pin load and one
# driver at each, whatever logic stands behind it.
buffer_ports

# Hold each port's buffer at its port
# A level that sets keep_port_buffers puts each port's buffer beside its pin
# and has repair leave the short net between them alone. Otherwise repair may
# rebuild a port's buffer into the logic behind it, as it did at two inputs
# of the top, which then met logic with no buffer. Clock ports have no buffer
# here, since the tree builder drives them.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set core [$block getCoreArea]
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $net setDoNotTouch 1

    # Join the placement region under the pin, which keeps out other cells
    foreach region [$block getRegions] {
      foreach region_box [$region getBoundaries] {
        if {[$region_box xMin] <= $x && $x < [$region_box xMax] && [$region_box yMin] <= $y && $y < [$region_box yMax]} {
          $region addInst $buffer
        }
      }
    }
    incr held
  }
  detailed_placement
  puts "place: $held port buffers put at their pins, with their port nets held against repair"
}

# Release the placement regions before repair
# A level that sets release_regions_before_repair has its regions taken off
# here, after timing-driven placement has set its units. The legalizer keeps a
# cell out of every region that does not hold it, so repair buffers would
# otherwise stand outside the regions, far from the nets that they serve.
if {[info exists release_regions_before_repair] && $release_regions_before_repair} {
  set released 0
  foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
    incr released
  }
  puts "place: $released placement regions released before repair"
}

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en.
repair_design
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
check_placement -verbose

write_db $build/6_place.odb
write_def $build/6_place.def
