# Top ECO settings

# Banned cells and their replacements
set banned_replacements {sg13g2_buf_16 sg13g2_buf_8 sg13g2_inv_16 sg13g2_inv_8}
set delay_candidates {sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_dlygate4sd3_1}

# Repair on the new capacitance
set eco_setup_margin 0.1
set eco_hold_margin 0.05
set eco_rounds 2
# A round is repeated while the routed slack is below these. Sign-off read
# hold about 0.01 ns lower than the flow on the frozen engine.
set eco_setup_floor 0.0
set eco_hold_floor 0.025
# Setup repair sizes cells and adds no buffers, since its estimates of new
# nets miss the detours round the SRAM column.
set eco_setup_options {-skip_buffering}
