# Synthesis script

# Settings from make
set top       $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file  $::env(SYNTH_SDC)
set threads   $::env(THREADS)
set lef_files $::env(SYNTH_LEFS)
set lib_files $::env(SYNTH_LIBS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set dont_use  $::env(DONT_USE)
set_thread_count $threads

# Libraries
# The standard cells come first, since the first library sets the units.
foreach lib $lib_files {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
set_dont_use $dont_use

# Sources
# Modules that the file list lacks are taken from rtl/, one module a file.
read_rtl -top $top -library_dir rtl {*}[concat {*}[lmap box $blackboxes { list -blackbox $box }]] {*}$rtl_files

# Registers
# Keep every register of the source, constant and equal ones too, so that the
# sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Gate register groups with an enable through the kit's gate with a test
# enable; the scan step ties its SCE pin to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Weight on power for the low-power derivative
# Without it each enable group is split into gates of four or five registers
# within the gate's fanout limit, 1,596 gates on 213 enables in release
# 1.1.1's engine, and every gate's clock pin loads the always-on tree. With
# -power 1 each group gets one gate (282 gates on 223 enables), and layout
# builds a buffer tree behind it that toggles only while the gate is open.
set build_options {}
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) eq "lp"} {
  set build_options {-power 1}
}

# Units kept for the count and for queries by instance name
set_keep_hierarchy -all -across

# Constraints
foreach file $sdc_file {
  read_sdc -read_dir /opt/signoff $file
}

# Build
# The stages and hints guide the equivalence check, which needs the hints to
# pair the inferred clock gates with their enables.
synthesize -effort high {*}$build_options -stages $out_dir/stages
write_hints $out_dir/hints

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Count cells by unit
# A cell belongs to the first instance on its path; cells without a path are
# the level's own logic.
set kinds {cells registers logic buffers macros}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[regexp {^([^./]+)[./]} $name -> first] ? $first : "(own logic)"}]
  set ref [get_property $cell ref_name]
  if {[regexp {^sg13g2_(s?df|dl)} $ref]} {
    set kind registers
  } elseif {[regexp {^sg13g2_(buf|inv|tie)} $ref]} {
    set kind buffers
  } elseif {[regexp {^sg13g2_} $ref]} {
    set kind logic
  } else {
    set kind macros
  }
  foreach key [list cells $kind] {
    set count($unit,$key) [expr {[info exists count($unit,$key)] ? $count($unit,$key) + 1 : 1}]
  }
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) + [get_property $cell area] : [get_property $cell area]}]
}
set file [open $out_dir/cells_by_unit.tsv w]
puts $file [join [list unit {*}$kinds area_um2] \t]
set total 0
foreach unit [lsort [array names area]] {
  set row [list $unit]
  foreach key $kinds {
    lappend row [expr {[info exists count($unit,$key)] ? $count($unit,$key) : 0}]
  }
  lappend row [format %.0f $area($unit)]
  puts $file [join $row \t]
  incr total $count($unit,cells)
}
close $file
puts "cells by unit: $total cells in [array size area] units, see cells_by_unit.tsv"

# Netlist
write_netlist -flat -paths $out_dir/netlist.v
