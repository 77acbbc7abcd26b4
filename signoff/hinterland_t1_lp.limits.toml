# Low-power top level: four t1_engine_lp partitions and the top logic.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling for the top's own logic, set at twice the first estimate of 12,000
# cells. The released RTL synthesizes to about 6,200 cells.
cells = 24000

[limits]
# 3% static drop at 1.2 V, shared between the partition and the top.
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# North and south neighbours abut.
[[timing.port]]
name = ["cs_*", "cf_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The AHB fabric is far away.
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "hresetn"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Drivers and loads, in every mode.
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sg13g2_buf_8"
load_ff = 10.0

[[timing.port]]
name = ["cs_*", "cf_*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "hresetn"]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained decoding rate over the workload run.
[[goal]]
figure = "bench_coefficients_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 6,441.12 x 1,618.26 um, 4:1.
[[goal]]
figure = "die_area_um2"
max = 10424000

# Workload power of the whole block at the typical corner, about a fifth below
# release 1.1.1's 133.5 mW: four engines at 25 mW and 7 mW of top logic.
[[goal]]
figure = "power_mw"
max = 107.0
