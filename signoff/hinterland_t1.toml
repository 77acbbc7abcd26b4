include = "signoff/hinterland_t1.limits.toml"
design = "design.json"

# Build folders of the routed top and of the engine that it reads, as make
# lays them out (BUILD and ENGINE_RESULTS), and the engine's views: those of
# its routed layout, or those of its placed layout (-D views=views) for the
# early run on the placed top.
[vars]
build = "build/flow"
engine = "build/flow/t1_engine"
views = "handoff"

[files]
synth = "$build/hinterland_t1/synth/netlist.v"
def = "$build/hinterland_t1/final.def"
gds = "$build/hinterland_t1/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Hardened engine
[[macro]]
name = "t1_engine"
lef = "$engine/$views/t1_engine.lef"
gds = "$engine/final.gds"
lib = { slow = "$engine/$views/t1_engine_slow.lib", typical = "$engine/$views/t1_engine_typ.lib", fast = "$engine/$views/t1_engine_fast.lib" }
report = "build/signoff/t1_engine/report.json"

# Supply feed points
# The chip's TopMetal2 straps continue the top's straps across its west and
# east edges, since the north and south neighbours abut, so each of the 21
# straps of a supply is fed at both ends, 2.4 um inside the core. The grid
# stage writes this list to reports/power_sources.toml of the top's build
# folder, which must replace it whenever the outline or the grid moves.
[power]
sources.VDD = [
  ["TopMetal2", 12.0, 70.360], ["TopMetal2", 6321.6, 70.360], ["TopMetal2", 12.0, 145.490], ["TopMetal2", 6321.6, 145.490],
  ["TopMetal2", 12.0, 220.620], ["TopMetal2", 6321.6, 220.620], ["TopMetal2", 12.0, 295.750], ["TopMetal2", 6321.6, 295.750],
  ["TopMetal2", 12.0, 370.880], ["TopMetal2", 6321.6, 370.880], ["TopMetal2", 12.0, 446.010], ["TopMetal2", 6321.6, 446.010],
  ["TopMetal2", 12.0, 521.140], ["TopMetal2", 6321.6, 521.140], ["TopMetal2", 12.0, 596.270], ["TopMetal2", 6321.6, 596.270],
  ["TopMetal2", 12.0, 671.400], ["TopMetal2", 6321.6, 671.400], ["TopMetal2", 12.0, 746.530], ["TopMetal2", 6321.6, 746.530],
  ["TopMetal2", 12.0, 821.660], ["TopMetal2", 6321.6, 821.660], ["TopMetal2", 12.0, 896.790], ["TopMetal2", 6321.6, 896.790],
  ["TopMetal2", 12.0, 971.920], ["TopMetal2", 6321.6, 971.920], ["TopMetal2", 12.0, 1047.050], ["TopMetal2", 6321.6, 1047.050],
  ["TopMetal2", 12.0, 1122.180], ["TopMetal2", 6321.6, 1122.180], ["TopMetal2", 12.0, 1197.310], ["TopMetal2", 6321.6, 1197.310],
  ["TopMetal2", 12.0, 1272.440], ["TopMetal2", 6321.6, 1272.440], ["TopMetal2", 12.0, 1347.570], ["TopMetal2", 6321.6, 1347.570],
  ["TopMetal2", 12.0, 1422.700], ["TopMetal2", 6321.6, 1422.700], ["TopMetal2", 12.0, 1497.830], ["TopMetal2", 6321.6, 1497.830],
  ["TopMetal2", 12.0, 1572.960], ["TopMetal2", 6321.6, 1572.960],
]
sources.VSS = [
  ["TopMetal2", 12.0, 41.360], ["TopMetal2", 6321.6, 41.360], ["TopMetal2", 12.0, 116.490], ["TopMetal2", 6321.6, 116.490],
  ["TopMetal2", 12.0, 191.620], ["TopMetal2", 6321.6, 191.620], ["TopMetal2", 12.0, 266.750], ["TopMetal2", 6321.6, 266.750],
  ["TopMetal2", 12.0, 341.880], ["TopMetal2", 6321.6, 341.880], ["TopMetal2", 12.0, 417.010], ["TopMetal2", 6321.6, 417.010],
  ["TopMetal2", 12.0, 492.140], ["TopMetal2", 6321.6, 492.140], ["TopMetal2", 12.0, 567.270], ["TopMetal2", 6321.6, 567.270],
  ["TopMetal2", 12.0, 642.400], ["TopMetal2", 6321.6, 642.400], ["TopMetal2", 12.0, 717.530], ["TopMetal2", 6321.6, 717.530],
  ["TopMetal2", 12.0, 792.660], ["TopMetal2", 6321.6, 792.660], ["TopMetal2", 12.0, 867.790], ["TopMetal2", 6321.6, 867.790],
  ["TopMetal2", 12.0, 942.920], ["TopMetal2", 6321.6, 942.920], ["TopMetal2", 12.0, 1018.050], ["TopMetal2", 6321.6, 1018.050],
  ["TopMetal2", 12.0, 1093.180], ["TopMetal2", 6321.6, 1093.180], ["TopMetal2", 12.0, 1168.310], ["TopMetal2", 6321.6, 1168.310],
  ["TopMetal2", 12.0, 1243.440], ["TopMetal2", 6321.6, 1243.440], ["TopMetal2", 12.0, 1318.570], ["TopMetal2", 6321.6, 1318.570],
  ["TopMetal2", 12.0, 1393.700], ["TopMetal2", 6321.6, 1393.700], ["TopMetal2", 12.0, 1468.830], ["TopMetal2", 6321.6, 1468.830],
  ["TopMetal2", 12.0, 1543.960], ["TopMetal2", 6321.6, 1543.960],
]

# Port budgets in shift mode, as in the functional one.
[[timing.port]]
name = ["cs_*", "cf_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# The tester gets a quarter of the clock's period at each scan port.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[mode]]
name = "func"
sdc = ["constraints/hinterland_t1/func.sdc", "constraints/hinterland_t1/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hinterland_t1/shift.sdc", "constraints/hinterland_t1/scan.sdc"]

# In test mode the reset synchronizers are bypassed, so scan controls the resets from the pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the top's and each engine's synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_reset_held"]
to = ["u_host_reset_sync.*", "u_count_reset_sync.*", "u_cfg_cdc.*"]
modes = ["func"]
reason = "the copy of the AHB reset toward core_clk starts at an hclk register and is released through its own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.push_request", "u_cfg_cdc.fetch_grant", "u_cfg_cdc.status_taken", "u_cfg_cdc.push_done", "u_cfg_cdc.fetch_request", "u_cfg_cdc.status_request"]
reason = "toggle and level handshakes between hclk and core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.control_hold", "u_cfg_cdc.status_hold"]
reason = "CONTROL and the status snapshot are held while their toggle crosses, and are taken only behind the synchronized toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 4 and 5 after global placement"
