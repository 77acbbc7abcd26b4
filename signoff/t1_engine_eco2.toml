include = "signoff/t1_engine.limits.toml"
name = "t1_engine_eco2"
design = "designs/t1_engine_eco2.json"

# Layout and Liberty folders
# The start layout is the kit-update ECO's, which holds no banned cell, so
# every corner reads the derived kit's Liberty, written by make kit.
[vars]
layout = "build/flow/t1_engine_eco2"
cells = "build/kit"

[files]
synth = "$layout/synth/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Properties of the kit-update layout that the MQ decoder fix leaves alone
# Logic is not kept, because the fix changes the decoder's function, and the
# equivalence check compares the layout with the patched RTL's netlist
# instead.
[frozen]
start = "build/flow/t1_engine_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells listed first are those that the change leaves without a load,
# as the ECO lists them in reports/removed_cells.txt of run 28 (repair
# buffers and gates of the old carry and code register logic), and the new
# registers of the carry marks join the decoder's clock tree. One leaf buffer
# that four of them joined from far away is sized up for the clock slew
# limit at the typical corner (run 37).
except = [
  "clkbuf_leaf_444_core_clk",
  "rebuffer14782",
  "rebuffer1689",
  "rebuffer4883",
  "rebuffer5312",
  "rebuffer5313",
  "rebuffer5495",
  "rebuffer5496",
  "remap16310",
  "u_mq_lane.u_decoder._1795_",
  "u_mq_lane.u_decoder._1846_",
  "u_mq_lane.u_decoder._1852_",
  "u_mq_lane.u_decoder._1853_",
  "u_mq_lane.u_decoder._1854_",
  "u_mq_lane.u_decoder._1855_",
  "u_mq_lane.u_decoder._1856_",
  "u_mq_lane.u_decoder._1858_",
  "u_mq_lane.u_decoder._1859_",
  "u_mq_lane.u_decoder._1860_",
  "u_mq_lane.u_decoder._1861_",
  "u_mq_lane.u_decoder._1862_",
  "u_mq_lane.u_decoder._1863_",
  "u_mq_lane.u_decoder._1864_",
  "u_mq_lane.u_decoder._1865_",
  "u_mq_lane.u_decoder._1866_",
  "u_mq_lane.u_decoder._1867_",
  "u_mq_lane.u_decoder._1868_",
  "u_mq_lane.u_decoder._1869_",
  "u_mq_lane.u_decoder._1870_",
  "u_mq_lane.u_decoder._1871_",
  "u_mq_lane.u_decoder._1872_",
  "u_mq_lane.u_decoder._1873_",
  "u_mq_lane.u_decoder._1874_",
  "u_mq_lane.u_decoder._1875_",
  "u_mq_lane.u_decoder._1915_",
  "u_mq_lane.u_decoder._1916_",
  "u_mq_lane.u_decoder._1917_",
  "u_mq_lane.u_decoder._1918_",
  "u_mq_lane.u_decoder._2457_",
  "u_mq_lane.u_decoder._2458_",
  "u_mq_lane.u_decoder._2460_",
  "u_mq_lane.u_decoder._2465_",
  "u_mq_lane.u_decoder._2466_",
  "u_mq_lane.u_decoder._2467_",
  "u_mq_lane.u_decoder._2468_",
  "u_mq_lane.u_decoder._2470_",
  "u_mq_lane.u_decoder._2471_",
  "u_mq_lane.u_decoder._2485_",
  "u_mq_lane.u_decoder._2486_",
  "u_mq_lane.u_decoder._2487_",
  "u_mq_lane.u_decoder._2666_",
  "u_mq_lane.u_decoder._2667_",
  "u_mq_lane.u_decoder._2668_",
  "u_mq_lane.u_decoder._2669_",
  "u_mq_lane.u_decoder._2670_",
  "u_mq_lane.u_decoder._2671_",
  "u_mq_lane.u_decoder._2672_",
  "u_mq_lane.u_decoder._2673_",
  "u_mq_lane.u_decoder._2674_",
  "u_mq_lane.u_decoder._2675_",
  "u_mq_lane.u_decoder._2676_",
  "u_mq_lane.u_decoder._2677_",
  "u_mq_lane.u_decoder._2678_",
  "u_mq_lane.u_decoder._2679_",
  "u_mq_lane.u_decoder._2680_",
  "u_mq_lane.u_decoder._2681_",
  "u_mq_lane.u_decoder._2682_",
  "u_mq_lane.u_decoder._2683_",
  "u_mq_lane.u_decoder._2684_",
  "u_mq_lane.u_decoder._2685_",
  "u_mq_lane.u_decoder._2686_",
  "u_mq_lane.u_decoder._2687_",
  "u_mq_lane.u_decoder._2688_",
  "u_mq_lane.u_decoder._2689_",
  "u_mq_lane.u_decoder._2690_",
  "u_mq_lane.u_decoder._2691_",
  "u_mq_lane.u_decoder._2692_",
  "u_mq_lane.u_decoder._2693_",
  "u_mq_lane.u_decoder._2694_",
  "u_mq_lane.u_decoder._2695_",
  "u_mq_lane.u_decoder._2696_",
  "u_mq_lane.u_decoder._2697_",
  "u_mq_lane.u_decoder._2698_",
  "u_mq_lane.u_decoder._2699_",
  "u_mq_lane.u_decoder._2700_",
  "u_mq_lane.u_decoder._2701_",
  "u_mq_lane.u_decoder._2702_",
  "u_mq_lane.u_decoder._2703_",
  "u_mq_lane.u_decoder._2704_",
  "u_mq_lane.u_decoder._2705_",
  "u_mq_lane.u_decoder._2706_",
  "u_mq_lane.u_decoder._2707_",
  "u_mq_lane.u_decoder._2708_",
  "u_mq_lane.u_decoder._2709_",
  "u_mq_lane.u_decoder._2710_",
  "u_mq_lane.u_decoder._2711_",
  "u_mq_lane.u_decoder._2712_",
  "u_mq_lane.u_decoder._2713_",
  "u_mq_lane.u_decoder._2714_",
  "u_mq_lane.u_decoder._2715_",
  "u_mq_lane.u_decoder._2718_",
  "u_mq_lane.u_decoder._2719_",
  "u_mq_lane.u_decoder.after_first*",
  "u_mq_lane.u_decoder.bit_total*",
  "u_mq_lane.u_decoder.chunk_marks*",
  "u_mq_lane.u_decoder.mark_*"
]
reason = "the functional ECO removes the logic that its change leaves without a load, adds the carry marks' registers to the decoder's clock leaves, and sizes up the one leaf buffer whose clock slew they raised past the limit"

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

[[mode]]
name = "func"
sdc = ["constraints/t1_engine/func.sdc", "constraints/t1_engine/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t1_engine/shift.sdc", "constraints/t1_engine/scan.sdc"]

# Budgets of the partition's own ports, derived in the floorplan guide. Both
# sides register at the engine's edge; the top's repeater and the wire across
# up to half the block take the rest of the period.
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# The tester gets a quarter of the clock's period at each scan port.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads, as at the top's ports.
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# The shift mode holds core_rst_n at 1, so no reset crosses there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the engine's own synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after global placement"

# The context number is five bits wide and indexes 19 contexts. From reset it
# never exceeds 18, and synthesis uses that to share the write decode of the
# context MPS bits, which then differ from the RTL only for numbers 19 to 31.
# The equivalence proof of the synthesized netlist against the RTL, which
# starts from reset, covers them.
[[retimed]]
registers = ["u_mq_lane.context_mps*", "u_mq_lane.step_mps"]
reason = "synthesis shares the MPS write decode over context numbers 19 to 31, which are unreachable from reset"

# The extra rules of the kit's deck run on one core and take most of an hour
# at this size. A release run leaves them out above 10,000 cells as well.
[decks]
extra_rules = false
