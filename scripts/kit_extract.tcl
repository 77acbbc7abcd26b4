# Extraction with a given set of rules

source flow/setup.tcl
read_db $::env(KIT_CHECK_DB)
read_libraries
set out $::env(KIT_SPEF)
file mkdir [file dirname $out]

# Take the cut resistance of the derived wire values
# Both extractions read the same file, so that any change in resistance
# comes from the rules alone.
source $::env(KIT_DIR)/set_rc.tcl
source $::env(EXTRACTION_HOOK)

# Extract the routed wires
puts "kit extract: [file tail $::env(KIT_RULES)] on [file tail $::env(KIT_CHECK_DB)]"
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $out

# Write the highest routing layer of each signal net
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set file [open $out.layers w]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set highest ""
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {$highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
      set highest $layer
    }
  }
  if {$highest ne ""} {
    puts $file "[$net getName] [$highest getName]"
    incr nets
  }
}
close $file
puts "kit extract: wrote $out with the layers of $nets routed nets"
