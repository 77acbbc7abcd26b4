# Low-power top settings

# Clock tree
# Leaves of eight sinks are driven by sg13g2_buf_2 or buf_4, as in the
# engine, in place of the released tree's buf_8 at most leaves.
set cts_sink_buffers {sg13g2_buf_2 sg13g2_buf_4}
