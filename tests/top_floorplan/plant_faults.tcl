# Bad top: wide channel, turned engine, extra register stages

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move u_engine1 east by 6 um, which widens its west channel past 30 um
set engine [$block findInst u_engine1]
$engine setPlacementStatus PLACED
$engine setLocation [expr {[[$engine getBBox] xMin] + [ord::microns_to_dbu 6.0]}] [[$engine getBBox] yMin]
$engine setPlacementStatus FIRM
puts "fault: u_engine1 moved 6 um east"

# Turn u_engine3 over, which puts its in_ pins on the south edge
set engine [$block findInst u_engine3]
set corner [list [[$engine getBBox] xMin] [[$engine getBBox] yMin]]
$engine setPlacementStatus PLACED
$engine setOrient MX
$engine setLocation {*}$corner
$engine setPlacementStatus FIRM
puts "fault: u_engine3 turned to MX"

# Put registers between an engine pin and its net, on the engine's clock
proc add_stages {inst pin count} {
  global block
  set iterm [$inst findITerm $pin]
  set outer [$iterm getNet]
  set clock [[$inst findITerm core_clk] getNet]
  set reset [[$inst findITerm core_rst_n] getNet]
  set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
  set inner [odb::dbNet_create $block "fault_[$inst getName]_pin"]
  $iterm disconnect
  $iterm connect $inner
  if {[$iterm isInputSignal]} {
    set from $outer
    set to $inner
  } else {
    set from $inner
    set to $outer
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "fault_[$inst getName]_stage$stage"
    set register [odb::dbInst_create $block $master $name]
    [$register findITerm D] connect $from
    [$register findITerm CLK] connect $clock
    [$register findITerm RESET_B] connect $reset
    set from [expr {$stage == $count - 1 ? $to : [odb::dbNet_create $block "${name}_q"]}]
    [$register findITerm Q] connect $from
  }
  puts "fault: [$inst getName]/$pin gets $count more register stage[expr {$count == 1 ? "" : "s"}]"
}

# Add one stage on the north side and two on the south side
add_stages [$block findInst u_engine2] "in_data\[5\]" 1
add_stages [$block findInst u_engine0] "out_tag\[3\]" 2

write_db $::env(FAULT_DB)
