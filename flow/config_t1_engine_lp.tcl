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
