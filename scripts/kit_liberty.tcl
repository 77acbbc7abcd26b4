# Derived Liberty read-back

set kit_dir $::env(KIT_DIR)
set expected [lsort [split [string trim [read [set file [open $kit_dir/cells.txt]]]] "\n"]]
close $file
set banned [split [string trim [read [set file [open $kit_dir/banned.txt]]]] "\n"]
close $file
set failures 0

foreach path $::env(KIT_LIBS) {
  # Read one corner's library
  set name [file rootname [file tail $path]]
  read_liberty $path
  set cells {}
  foreach cell [get_lib_cells -quiet $name/*] {
    lappend cells [get_name $cell]
  }
  set cells [lsort $cells]

  # Compare its cells with the derived list
  foreach cell $banned {
    if {$cell in $cells} {
      puts "kit liberty: $name: banned cell $cell is present"
      incr failures
    }
  }
  if {$cells ne $expected} {
    puts "kit liberty: $name: [llength $cells] cells read, [llength $expected] expected"
    incr failures
  } else {
    puts "kit liberty: $name: [llength $cells] cells read, none banned"
  }
}

if {$failures} {
  puts "kit liberty: FAIL"
  exit 1
}
puts "kit liberty: PASS"
