# Low-power engine partition, placed four times in hinterland_t1_lp.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling for synthesis, set at twice the first estimate of 16,000 cells. The
# released RTL synthesizes to about 34,500 cells, which is the corrected planned size.
cells = 32000

[limits]
# 3% static drop at 1.2 V, shared between the partition and the top.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# A crossing or asynchronous input settles within one core_clk period.
max_delay_ns = 7.4

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: 1,548.96 x 1,462.86 um, 53% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 2266000

# Workload power at the typical corner, a fifth below release 1.1.1's 31.4 mW.
[[goal]]
figure = "power_mw"
max = 25.0
