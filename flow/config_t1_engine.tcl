# Engine floorplan settings

# Outline, fixed at RTL freeze
# The frozen RTL's synthesis gave 712,947 um2 of standard cells, which with
# the five SRAMs' 465,903 um2 fill 53% of this core. The width exceeds the
# height by the engine's share of the top's strips and west column, so that
# four engines in a row make a 4:1 die. The floorplan stops if the netlist
# moves the start utilization off 53% by more than the tolerance.
set core_width 1539.36
set core_height 1447.74
set target_utilization 0.53
set utilization_tolerance 0.01
set core_margin_x 4.8
set core_margin_y 7.56

# SRAM column
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
# Every net of a pin channel leaves it east on Metal3 or Metal5. The busier
# channel lets out about 690 nets, and at 160 um it has 800 such tracks.
# Global placement keeps the channels nearly empty, for the capture flops and
# the SRAM input drivers that placement puts there afterwards.
set pin_channel 160.0
set back_gap 15.12
set top_margin 18.9
set sram_halo 4.0
set channel_density 5

# Pins
set pin_layer Metal4
set north_pins {core_clk core_rst_n in_* scan_en test_mode scan_in*}
set south_pins {out_* scan_out*}

# Routing
set signal_layers Metal2-Metal5
set top_routing_layer Metal5

# Placement
# The channels take about 180,000 um2 of free area from the cells, which
# then need 0.70 of what is left.
set placement_density 0.72

# Scan
set own_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
set passed_chains {}
set engines {}

# Clock tree
# IHP's fanout limit of 8 binds the leaves. The SRAMs lead the registers by
# the time that the SRAM inputs can give up from their setup slack.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set sram_clock_lead 0.5

# Repair
set repair_max_slew 0.75
set setup_margin 0.05
set hold_margin 0.05

# Global routing
# Metal2 crowding slows detailed routing most, so it gives up the most room.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set channel_adjustments {Metal3 0.0 Metal5 0.0}
set channel_mouth 60.0
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed routing
set route_time_limit 3600
# Repair on extracted wires reads one nominal extraction at both corners,
# where sign-off takes 1.12 times its capacitance at the slow corner and 0.88
# times at the fast one. On the 20 worst endpoints that reading was up to
# 0.18 ns better than sign-off's at the slow corner and 0.04 ns better for
# hold at the fast one, as the floorplan guide derives.
set routed_setup_margin 0.25
set routed_hold_margin 0.05
set routed_repair_rounds 2

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a derivative
# A derivative's flow reads the released settings and then its own.
if {[info exists ::env(FLOW_VARIANT)]} {
  source flow/config_t1_engine_$::env(FLOW_VARIANT).tcl
}
