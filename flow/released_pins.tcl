# Released pin shapes

# Put every signal pin on the layer, place and size that the released level
# gives it, over what place_pins chose. The derivative keeps the released pins.
set file [open $released_pins]
set placed 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $file
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "floorplan: $placed released pins for $ports ports"
}
puts "floorplan: all $placed pins placed as released"
