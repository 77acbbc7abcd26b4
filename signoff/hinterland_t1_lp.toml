include = "signoff/hinterland_t1_lp.limits.toml"
design = "designs/hinterland_t1_lp.json"

# Build folders of the low-power top and of the engine that it reads, the
# engine's views (those of its routed layout, or -D views=views for those of
# the placed one), and the Liberty folder of the updated kit.
[vars]
layout = "build/lp/flow/hinterland_t1"
engine = "build/lp/flow/t1_engine"
engine_report = "build/signoff/t1_engine_lp/report.json"
views = "handoff"
cells = "build/kit"

[files]
synth = "$layout/synth/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Wire capacitance 10% higher on Metal1 to TopMetal1
# Sign-off takes a project's own rules as given at each corner, so each corner
# reads the derived rules with the capacitance of its role (1.12 slow, 0.88
# fast) on top, as sign-off does to the kit's nominal rules.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit/rcx_patterns_slow.rules"
lib = "$cells/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit/rcx_patterns_typ.rules"
lib = "$cells/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit/rcx_patterns_fast.rules"
lib = "$cells/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Hardened engine
[[macro]]
name = "t1_engine"
lef = "$engine/$views/t1_engine.lef"
gds = "$engine/final.gds"
lib = { slow = "$engine/$views/t1_engine_slow.lib", typical = "$engine/$views/t1_engine_typ.lib", fast = "$engine/$views/t1_engine_fast.lib" }
report = "$engine_report"

# Supply feed points
# The chip's TopMetal2 straps continue the top's straps across its west and
# east edges, since the north and south neighbours abut, so each of the 21
# straps of a supply is fed at both ends, 2.4 um inside the core. The grid
# stage writes this list to reports/power_sources.toml of the top's build
# folder, which must replace it whenever the outline or the grid moves.
[power]
sources.VDD = [
  ["TopMetal2", 12.0, 70.360], ["TopMetal2", 6429.1, 70.360], ["TopMetal2", 12.0, 146.810], ["TopMetal2", 6429.1, 146.810],
  ["TopMetal2", 12.0, 223.260], ["TopMetal2", 6429.1, 223.260], ["TopMetal2", 12.0, 299.710], ["TopMetal2", 6429.1, 299.710],
  ["TopMetal2", 12.0, 376.160], ["TopMetal2", 6429.1, 376.160], ["TopMetal2", 12.0, 452.610], ["TopMetal2", 6429.1, 452.610],
  ["TopMetal2", 12.0, 529.060], ["TopMetal2", 6429.1, 529.060], ["TopMetal2", 12.0, 605.510], ["TopMetal2", 6429.1, 605.510],
  ["TopMetal2", 12.0, 681.960], ["TopMetal2", 6429.1, 681.960], ["TopMetal2", 12.0, 758.410], ["TopMetal2", 6429.1, 758.410],
  ["TopMetal2", 12.0, 834.860], ["TopMetal2", 6429.1, 834.860], ["TopMetal2", 12.0, 911.310], ["TopMetal2", 6429.1, 911.310],
  ["TopMetal2", 12.0, 987.760], ["TopMetal2", 6429.1, 987.760], ["TopMetal2", 12.0, 1064.210], ["TopMetal2", 6429.1, 1064.210],
  ["TopMetal2", 12.0, 1140.660], ["TopMetal2", 6429.1, 1140.660], ["TopMetal2", 12.0, 1217.110], ["TopMetal2", 6429.1, 1217.110],
  ["TopMetal2", 12.0, 1293.560], ["TopMetal2", 6429.1, 1293.560], ["TopMetal2", 12.0, 1370.010], ["TopMetal2", 6429.1, 1370.010],
  ["TopMetal2", 12.0, 1446.460], ["TopMetal2", 6429.1, 1446.460], ["TopMetal2", 12.0, 1522.910], ["TopMetal2", 6429.1, 1522.910],
  ["TopMetal2", 12.0, 1599.360], ["TopMetal2", 6429.1, 1599.360],
]
sources.VSS = [
  ["TopMetal2", 12.0, 41.360], ["TopMetal2", 6429.1, 41.360], ["TopMetal2", 12.0, 117.810], ["TopMetal2", 6429.1, 117.810],
  ["TopMetal2", 12.0, 194.260], ["TopMetal2", 6429.1, 194.260], ["TopMetal2", 12.0, 270.710], ["TopMetal2", 6429.1, 270.710],
  ["TopMetal2", 12.0, 347.160], ["TopMetal2", 6429.1, 347.160], ["TopMetal2", 12.0, 423.610], ["TopMetal2", 6429.1, 423.610],
  ["TopMetal2", 12.0, 500.060], ["TopMetal2", 6429.1, 500.060], ["TopMetal2", 12.0, 576.510], ["TopMetal2", 6429.1, 576.510],
  ["TopMetal2", 12.0, 652.960], ["TopMetal2", 6429.1, 652.960], ["TopMetal2", 12.0, 729.410], ["TopMetal2", 6429.1, 729.410],
  ["TopMetal2", 12.0, 805.860], ["TopMetal2", 6429.1, 805.860], ["TopMetal2", 12.0, 882.310], ["TopMetal2", 6429.1, 882.310],
  ["TopMetal2", 12.0, 958.760], ["TopMetal2", 6429.1, 958.760], ["TopMetal2", 12.0, 1035.210], ["TopMetal2", 6429.1, 1035.210],
  ["TopMetal2", 12.0, 1111.660], ["TopMetal2", 6429.1, 1111.660], ["TopMetal2", 12.0, 1188.110], ["TopMetal2", 6429.1, 1188.110],
  ["TopMetal2", 12.0, 1264.560], ["TopMetal2", 6429.1, 1264.560], ["TopMetal2", 12.0, 1341.010], ["TopMetal2", 6429.1, 1341.010],
  ["TopMetal2", 12.0, 1417.460], ["TopMetal2", 6429.1, 1417.460], ["TopMetal2", 12.0, 1493.910], ["TopMetal2", 6429.1, 1493.910],
  ["TopMetal2", 12.0, 1570.360], ["TopMetal2", 6429.1, 1570.360],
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
# The shift mode holds core_rst_n and hresetn at 1, so no reset crosses there.
# Each engine takes core_rst_n at its pin and releases it through its own
# synchronizer, which the engine's sign-off judges as a reset crossing. The
# engine's timing model holds no check at that pin, so no crossing ends there.

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the top's synchronizers and strip reset registers"

[[crossing]]
scheme = "reset"
from = ["host_reset_held"]
to = ["u_host_reset_sync.*", "u_count_reset_sync.*"]
modes = ["func"]
reason = "the copy of the AHB reset toward core_clk starts at an hclk register and is released through its own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.push_request", "u_cfg_cdc.fetch_grant", "u_cfg_cdc.status_taken", "u_cfg_cdc.push_done", "u_cfg_cdc.fetch_request", "u_cfg_cdc.status_request"]
reason = "toggle and level handshakes between hclk and core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.control_hold", "u_cfg_cdc.status_hold", "u_cfg_cdc.status_shown"]
reason = "CONTROL and the status snapshot are held while their toggle crosses, and are taken only behind the synchronized toggle"

# The AHB slave never waits and never answers with an error, so both of
# these outputs are constant, as the interface states.
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every transfer takes no wait state and ends OKAY"

# Only CONTROL is writable, in bits 0 and 7:4, and transfers are word-aligned
# with NONSEQ and SEQ told apart from IDLE and BUSY by htrans[1] alone.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[1]", "hwdata[2]", "hwdata[3]",
  "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
  "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "address bits 1:0 are ignored, htrans[1] alone starts a transfer, and the other bits of CONTROL are reserved"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 4 and 5 after global placement"

# The design-rule deck leaves the kit's extra rules out of a design of over
# 10,000 cells, as a release does, and as the engine's run does.
[decks]
extra_rules = false
