include = "signoff/t1_engine_lp.limits.toml"
design = "designs/t1_engine_lp.json"

# Layout and Liberty folders
# The derivative is built on the updated kit from synthesis on, so every
# corner reads the derived kit's Liberty, written by make kit.
[vars]
layout = "build/lp/flow/t1_engine"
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
