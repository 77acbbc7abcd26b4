# Supply shapes for the current check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out_dir $::env(SHAPES_DIR)
file mkdir $out_dir

proc um {dbu} {
  format %.4f [ord::dbu_to_microns $dbu]
}

proc box_fields {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Write the shapes of each supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set file [open $out_dir/$name.shapes.csv w]
  puts $file "kind,layer,bottom,top,cuts,cut_area,x_min,y_min,x_max,y_max"
  set counts [dict create wire 0 via 0 pin 0]

  # Write special wires and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $file [join [list wire [[$box getTechLayer] getName] {} {} 0 0 {*}[box_fields $box]] ,]
        dict incr counts wire
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cut ""
      set cuts 0
      set cut_area 0.0
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut [$layer getName]
          incr cuts
          set cut_area [expr {[ord::dbu_to_microns [$shape getDX]] * [ord::dbu_to_microns [$shape getDY]]}]
        }
      }
      set fields [list via $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts [format %.4f $cut_area]]
      puts $file [join [concat $fields [box_fields $box]] ,]
      dict incr counts via
    }
  }

  # Write block pins as wires
  # The grid analysis turns block pins into plain wires.
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $file [join [list wire [[$box getTechLayer] getName] {} {} 0 0 {*}[box_fields $box]] ,]
        dict incr counts wire
      }
    }
  }

  # Write placed pins of macros and cells
  # The grid analysis puts nodes on the pins of every cell and joins them to
  # the rails, so a cell's own pin shapes carry part of the current.
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $file [join [list pin [$layer getName] {} {} 0 0 {*}[box_fields $rect]] ,]
      dict incr counts pin
    }
  }
  close $file
  puts "supply shapes: $name: [dict get $counts wire] wires, [dict get $counts via] vias, [dict get $counts pin] pin shapes"
}
