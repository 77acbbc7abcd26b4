# Libraries and constraints

# Kit views
# The flow reads the SG13G2 views that sign-off reads, which differ from the
# kit's reference set in the TopMetal1 pitch and the via rules.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lef $kit/lef/sg13g2_stdcell.lef
set sram_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Corner
# The SRAM has no -40 C view; its -55 C fast view stands in at the fast corner.
proc corner_file {kind corner} {
  dict get {
    cell {
      slow sg13g2_stdcell_slow_1p08V_125C.lib
      typ  sg13g2_stdcell_typ_1p20V_25C.lib
      fast sg13g2_stdcell_fast_1p32V_m40C.lib
    }
    sram {
      slow RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      typ  RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
      fast RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
  } $kind $corner
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# Cell views, wire values and extraction rules
# A level built for the updated kit reads the derived kit that make kit
# writes: Liberty without the banned cells, and wires with 10% more
# capacitance in estimates and extraction. The SRAM views stay the kit's.
if {[info exists ::env(KIT_VIEWS)]} {
  set cell_lib_dir $::env(KIT_VIEWS)
  set wire_rc_file $::env(KIT_VIEWS)/set_rc.tcl
  set extraction_rules $::env(KIT_VIEWS)/rcx_patterns.rules
} else {
  set cell_lib_dir $kit/lib
  set wire_rc_file $kit/setRC.tcl
  set extraction_rules $kit/rcx_patterns.rules
}
set cell_lib [corner_file cell $corner]
set sram_lib [corner_file sram $corner]

# Level
set design $::env(DESIGN)
set build $::env(LEVEL_DIR)
set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : ""}]

# Read the Liberty of every corner's cells and macros
proc read_libraries {} {
  global kit cell_lib sram_lib engine_views corner cell_lib_dir
  read_liberty $cell_lib_dir/$cell_lib
  read_liberty $kit/lib/$sram_lib
  if {$engine_views ne ""} {
    read_liberty $engine_views/t1_engine_$corner.lib
  }
}

# Read the slow and fast corners together, for repair after the clock tree
# Views and reports load one corner a session, because with several loaded a
# timing model takes the slow corner's clock-to-output.
proc read_repair_corners {} {
  global kit engine_views cell_lib_dir
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib_dir/[corner_file cell $corner]
    read_liberty -corner $corner $kit/lib/[corner_file sram $corner]
    if {$engine_views ne ""} {
      read_liberty -corner $corner $engine_views/t1_engine_$corner.lib
    }
  }
}

# Set each cut's resistance to the technology LEF's
# The platform's wire values give every cut a tenth of the LEF's resistance
# (2 ohm on Via1 to Via4), and extraction takes them from there. Sign-off's
# extraction uses the LEF's values, which on long routes with many vias read
# several times the resistance. The values are read from the LEF itself,
# because a saved database keeps the platform's, and given in kilohms, the
# libraries' unit, so libraries must be read first.
proc set_via_resistance {} {
  global tech_lef
  set file [open $tech_lef]
  set layer ""
  set cut 0
  set count 0
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut} {
          set_layer_rc -via $layer -resistance [expr {[lindex $words 1] / 1000.0}]
          incr count
          set cut 0
        }
      }
      END {
        set layer ""
        set cut 0
      }
    }
  }
  close $file
  if {$count == 0} {
    error "no cut resistance found in $tech_lef"
  }
}

# Extract as sign-off does
# Besides the cuts' resistance, the choice of extraction engine stands in the
# hook that the make include names.
proc set_extraction_model {} {
  set_via_resistance
  if {![info exists ::env(EXTRACTION_HOOK)]} {
    error "no extraction hook given (EXTRACTION_HOOK)"
  }
  source $::env(EXTRACTION_HOOK)
}

# Read the constraints of the flow and the wire values
# Layout stages also hold every net to a slew of their own, well inside the
# libraries' limits, so that repair buffers long wires rather than leave a
# small driver on them. Such a net moved by 0.6 ns under sign-off's 12% more
# capacitance at the slow corner.
proc read_constraints {} {
  global design
  read_sdc constraints/$design/flow.sdc
  read_sdc constraints/$design/scan.sdc
  source $::wire_rc_file
  set_extraction_model
  if {[info exists ::repair_max_slew]} {
    set_max_transition $::repair_max_slew [current_design]
  }
}

# Cells kept out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
