# Low-power engine settings

# Outline
# The derivative keeps the released outline. Its netlist differs in area by
# the gates that it merges and the enables that it adds, so the start
# utilization may move further from 53% than the released check allows.
set utilization_tolerance 0.04

# Clock tree
# A leaf of eight flops or gates takes about 36 fF with its wire, which
# sg13g2_buf_2 drives within the 150 ps clock slew limit, and an always-on
# sg13g2_buf_8 leaf costs three times a buf_2's power in the workload.
set cts_sink_buffers {sg13g2_buf_2 sg13g2_buf_4}

# Pins
# The derivative keeps the released pins, read from the released layout.
set released_pins build/lp/pins/t1_engine.tsv

# Placement
# In the first layout of release 1.4, placement put inverter pairs on 20 of the
# 320 SRAM read data nets, so 20 capture flops stayed away from their pins, and
# one of them missed setup by 0.013 ns (bank 2, A_DOUT[18], 138 um away).
set keep_read_nets 1
