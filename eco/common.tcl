# Derived kit and extraction

# Derived kit
# make kit writes the updated wire values, extraction rules and Liberty, and
# the list of banned cells, from the installed kit.
set derived_kit $::env(DERIVED_KIT)
set file [open $derived_kit/banned.txt]
set banned_cells [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
close $file
if {![llength $banned_cells]} {
  error "eco: $derived_kit/banned.txt lists no cell"
}

# Read the derived wire values over the flow's
proc read_derived_wires {} {
  source $::derived_kit/set_rc.tcl
}

# Extract the routed wires and read them at each loaded corner
# Sign-off extracts once with the derived rules and takes 1.12 times the
# capacitance at the slow corner and 0.88 times at the fast one, so each
# corner reads a copy of the nominal SPEF with its capacitance unit scaled.
# The flow's extraction model and the derived wire values are set first,
# because a saved database keeps the cut resistance of the session that
# wrote it, and extraction takes it from there.
proc read_extracted_wires {folder corners} {
  file mkdir $folder
  set_extraction_model
  read_derived_wires
  extract_parasitics -ext_model_file $::derived_kit/rcx_patterns.rules
  write_spef $folder/nominal.spef
  set file [open $folder/nominal.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit in the extracted SPEF"
    }
    set file [open $folder/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    if {[llength $corners] > 1} {
      read_spef -corner $corner $folder/$corner.spef
    } else {
      read_spef $folder/$corner.spef
    }
  }
}
