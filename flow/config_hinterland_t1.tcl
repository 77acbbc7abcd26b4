# Top floorplan settings

# Outline, fixed at RTL freeze
# Four engines in a row between a west column and the north and south strips
# make a die of about 4:1. The core follows from the engine's frozen outline
# of 1,548.96 x 1,462.86 um and the widths below, rounded up to whole sites
# and rows, and the floorplan stops if the engine's abstract has another size.
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set frozen_engine {1548.96 1462.86}
set core_width 6421.92
set core_height 1598.94
set engine_channel 25.2
set west_column 150.24
set north_strip 45.36
set south_strip 90.72
set core_margin_x 9.6
set core_margin_y 9.66
set engine_halo 2.0
# A rail nearer an engine than this gets no via up to TopMetal1.
set rail_clearance 3.0

# Unit regions
# The merge with its engine buffers and repeaters sits in the middle of the
# south strip over the cf_ pins, with the order queue that it pops. The input
# stage, parser and dispatch sit in the middle of the north strip under the
# cs_ pins. Each repeater's path to its engine is then a bare wire, which the
# engine's port budget covers, and no path with logic crosses the die. The AHB
# slave and both sides of the configuration crossing keep to the west column,
# which leaves the north strip's east-west tracks to the record path. The
# core-side reset synchronizers are left free, so that they settle near the
# flops that they reset.
set middle_span 4000.0
set north_middle {u_input_stage u_parser u_dispatch}
set south_middle {u_merge u_order_queue}
set west_units {u_ahb_regs u_cfg_cdc}

# Dispatch repeaters
# The repeaters toward each engine stand in a band of rows along the north
# strip's lower edge, over that engine, and the record word that they share
# runs along the strip once. Kept in the middle with the rest of dispatch,
# they sent four buses of 66 wires side by side toward the outer engines,
# which overflowed the strip's east-west tracks. The pattern takes the
# engine's number.
set repeater_rows 3
set engine_repeaters {u_dispatch\.g_engine\[%d\]\.(repeat_|u_forward_gate)}

# Strip reset registers
# Each strip's reset register and its test-mode multiplexer stand in the
# strip's middle region with the flops that they reset. Left free, both settled
# at the west end of the north strip, and the south one drove the merge across
# the die.
set north_middle_registers {north_reset_stage}
set south_middle_registers {south_reset_stage}

# Tied reset pins
# Each reset pin that synthesis ties off gets a tie cell of its own in its
# flop's region, so that no constant net spans the die.
set split_reset_ties 1

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set north_pins {cs_*}
set south_pins {cf_*}
set west_pins {h* core_clk core_rst_n scan_en test_mode scan_in* scan_out*}

# Routing
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1

# Placement
set placement_density 0.55
set keep_port_buffers 1
# Timing-driven placement left chains of up to 60 buffers, many of them a few
# microns apart, on the long strip nets, so they are taken out before repair.
set remove_buffer_chains 1
# The regions are released once timing-driven placement has set the units.
# Kept through repair, they pushed its buffers to the strips' ends, far from
# their nets, and the long wires drew 15,933 buffers that no longer fitted.
set release_regions_before_repair 1

# Scan
# Chains 0 to 3 run through the engines, chain 4 holds the top's core_clk
# flops and chain 5 its hclk flops.
set own_chains {4 core_clk 5 hclk}
set passed_chains {0 1 2 3}

# Power grid
# TopMetal2 carries the supply alone, in VDD and VSS pairs about every
# 75.6 um. One pair lies in the middle of each strip, over the TopMetal1
# straps that lift the strips' rails, and the pitch is adjusted so that a
# whole number of pairs spans the engine row between them. At 11 um the straps
# cover the layer's least density of 25%.
set supply_pitch 75.6
set supply_width 11.0
set supply_spacing 18.0

# Clock tree
# The stages find SRAMs by this master. The top holds none of its own, so its
# tree has no SRAM branch.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
# The tree is balanced against each engine's own clock latency from its
# timing view, so that the top's registers switch with the engines' registers
# across every port between them.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4

# Repair
set repair_max_slew 0.75
set setup_margin 0.05
set hold_margin 0.05

# Global routing
# The engines block Metal1 to TopMetal1 over their whole outline, so every
# wire runs in the strips, the channels and the west column, and the strips
# carry their east-west wires on Metal3 and Metal5 alone. Those layers give
# up only a tenth of their tracks.
set layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set channel_adjustments {}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# A diode stands beside every engine input and every gate that an engine
# drives, so that no wire across an engine's edge rests on the antenna values
# of its abstract, which the kit's rule deck cannot see.
set guarded_blocks {t1_engine}

# Detailed routing
set route_time_limit 3600
# Repair on extracted wires reads one nominal extraction at both corners,
# where sign-off takes 1.12 times its capacitance at the slow corner and 0.88
# times at the fast one. On the 20 worst endpoints that reading was up to
# 0.28 ns better than sign-off's at the slow corner, as the floorplan guide
# derives.
set routed_setup_margin 0.35
set routed_hold_margin 0.05
set routed_repair_rounds 2

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a derivative
# A derivative's flow reads the released settings and then its own.
if {[info exists ::env(FLOW_VARIANT)]} {
  source flow/config_hinterland_t1_$::env(FLOW_VARIANT).tcl
}
