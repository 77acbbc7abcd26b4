# Top power grid

source flow/setup.tcl
source flow/config_hinterland_t1.tcl
read_db $build/1_floorplan.odb
read_libraries

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips above and below the engine row
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set engine_box [[$block findInst [lindex $engines 0]] getBBox]
set engine_bottom [ord::dbu_to_microns [$engine_box yMin]]
set engine_top [ord::dbu_to_microns [$engine_box yMax]]

# Set a TopMetal2 pair in the middle of each strip
# The pitch nearest the nominal one that puts a whole number of pairs between
# the two is kept to 0.01 um, and the offset counts from the core's lower edge
# to the centre of a pair's first strap.
set pair_span [expr {2 * $supply_width + $supply_spacing}]
set north_pair [expr {$engine_top + ($core_top - $engine_top - $pair_span) / 2.0}]
set south_pair [expr {$core_bottom + ($engine_bottom - $core_bottom - $pair_span) / 2.0}]
set pairs [expr {round(($north_pair - $south_pair) / $supply_pitch)}]
set pitch [expr {round(($north_pair - $south_pair) / $pairs * 100.0) / 100.0}]
set offset [expr {round(fmod($south_pair + $supply_width / 2.0 - $core_bottom, $pitch) * 200.0) / 200.0}]
puts [format "power: TopMetal2 pairs every %.2f um, first strap centre %.3f um above the core" $pitch $offset]

# Core grid
# Rails on Metal1 rise to TopMetal1 straps in the strips and the west column.
# TopMetal2 carries the supply alone, across the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $supply_width -spacing $supply_spacing -pitch $pitch \
  -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engine grid
# Each engine brings its supply pins on TopMetal1; the top's TopMetal2 straps
# land on them.
define_pdn_grid -name engines -macro -cells t1_engine -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen

# Check that both strips hold a whole strap of each supply
# The strips' rails otherwise reach that supply only through the west column.
foreach {strip lower upper} [list north $engine_top $core_top south $core_bottom $engine_bottom] {
  foreach net {VDD VSS} {
    set found 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" &&
            [ord::dbu_to_microns [$box yMin]] >= $lower && [ord::dbu_to_microns [$box yMax]] <= $upper} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "power: no $net strap on TopMetal2 lies within the $strip strip"
    }
  }
}
puts "power: both strips hold a TopMetal2 strap of VDD and of VSS"

# Write the feed points for sign-off
# The chip's straps continue each TopMetal2 strap across the west and east
# edges, so a point stands 2.4 um inside each end of every strap.
file mkdir $build/reports
set feed_file [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [format %.3f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      lappend points [list [format %.1f [expr {[ord::dbu_to_microns [$box xMin]] + 2.4}]] $y] \
        [list [format %.1f [expr {[ord::dbu_to_microns [$box xMax]] - 2.4}]] $y]
    }
  }
  puts $feed_file "sources.$net = \["
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    puts $feed_file "  \[\"TopMetal2\", [lindex $point 0], [lindex $point 1]\],"
  }
  puts $feed_file "\]"
}
close $feed_file
puts "power: feed points written to $build/reports/power_sources.toml"

write_db $build/2_power.odb
