# Low-power top settings

# Clock tree
# Leaves of eight sinks are driven by sg13g2_buf_2 or buf_4, as in the
# engine, in place of the released tree's buf_8 at most leaves.
set cts_sink_buffers {sg13g2_buf_2 sg13g2_buf_4}

# Detailed routing
# With 10% more wire capacitance, the repair's nominal reading was 0.38 ns
# better than sign-off's on the worst path (a long enable wire into engine
# 0's forward gate), beyond the released margin of 0.35 ns.
set routed_setup_margin 0.45
