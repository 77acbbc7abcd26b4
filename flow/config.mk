# Flow settings

# Levels and their sources
# The file lists come from each level's design description, so that the flow
# and sign-off read the same RTL.
LEVELS := t1_engine hinterland_t1
DESIGN_FILE_t1_engine := designs/t1_engine.json
DESIGN_FILE_hinterland_t1 := design.json
DESIGN_FILE_t1_engine_eco2 := designs/t1_engine_eco2.json
DESIGN_FILE_hinterland_t1_eco2 := designs/hinterland_t1_eco2.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE_$(1)))

# Build folder
BUILD := build/flow

# Derivatives
# A derivative builds the same two levels in a folder of its own, from the
# sources that its design descriptions list, on the updated kit that make kit
# derives, and with its own flow settings on top of the released ones. The
# low-power levels take the power patch's sources; the baseline takes release
# 1.1.1's sources unchanged, to tell the flow's gain from the RTL's.
VARIANT ?=
ifneq ($(VARIANT),)
BUILD := build/$(VARIANT)/flow
DESIGN_OF_lpbase := eco2
DESIGN_FILE_t1_engine := designs/t1_engine_$(or $(DESIGN_OF_$(VARIANT)),$(VARIANT)).json
DESIGN_FILE_hinterland_t1 := designs/hinterland_t1_$(or $(DESIGN_OF_$(VARIANT)),$(VARIANT)).json
export FLOW_VARIANT := lp
export KIT_VIEWS := build/kit
VARIANT_INPUTS = flow/config_$(1)_lp.tcl flow/released_pins.tcl build/lp/pins/$(1).tsv build/kit/set_rc.tcl \
  build/kit/rcx_patterns.rules
endif

# Threads
# Pinned so that runs repeat.
THREADS_t1_engine := 8
THREADS_hinterland_t1 := 8
THREADS_SMALL := 4

# Kit
# The SG13G2 views that sign-off reads, installed with the open flow.
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CELL_LIB_slow := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_slow := $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CELL_LIB_typ := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_typ := $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_fast := $(KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
CORNERS := slow typ fast
FLOW_CELL_LIB_slow := $(CELL_LIB_slow)
ifneq ($(VARIANT),)
FLOW_CELL_LIB_slow := build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
endif

# Cells kept out of synthesis
# The clock gate with a test enable is barred from free use by its library
# and taken only as the clock gate.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1

# Stages after synthesis, in order, with the database each one saves
STAGES := floorplan power scan_swap global_place scan_stitch place
OUTPUT_floorplan := 1_floorplan.odb
OUTPUT_power := 2_power.odb
OUTPUT_scan_swap := 3_scan_swap.odb
OUTPUT_global_place := 4_global_place.odb
OUTPUT_scan_stitch := 5_scan_stitch.odb
OUTPUT_place := 6_place.odb
SCRIPT_floorplan = flow/floorplan_$(1).tcl
SCRIPT_power = flow/power_$(1).tcl
SCRIPT_scan_swap = flow/scan_swap.tcl
SCRIPT_global_place = flow/global_place.tcl
SCRIPT_scan_stitch = flow/scan_stitch.tcl
SCRIPT_place = flow/place.tcl

# Stages of the engine after placement, to its final database
ROUTE_STAGES := cts global_route antenna detail_route fill final
OUTPUT_cts := 7_cts.odb
OUTPUT_global_route := 8_global_route.odb
OUTPUT_antenna := 9_antenna.odb
OUTPUT_detail_route := 10_detail_route.odb
OUTPUT_fill := 11_fill.odb
OUTPUT_final := final.odb
SCRIPT_cts = flow/cts.tcl
SCRIPT_global_route = flow/global_route.tcl
SCRIPT_antenna = flow/antenna.tcl
SCRIPT_detail_route = flow/detail_route.tcl
SCRIPT_fill = flow/fill.tcl
SCRIPT_final = flow/final.tcl
