# =============================================================================
# mspa_engine.toml -- sign-off of the beam engine partition
# =============================================================================

include = "signoff/mspa_engine.limits.toml"
design  = "designs/mspa_engine.json"

# make signoff runs this sign-off beside the top's flow. In run MS7 the rtl
# proof on the first complete reading of the RTL stopped after about 72
# minutes (10:28 to 11:40) without a verdict, and the check went on to the
# optimised reading, which left 166 of 6,749 registers unmatched; the release
# run, on the same netlist and a quieter machine, proved every register.
# Every tool's time-out is tripled, as at the top.
patience = 3

[vars]
results = "build/engine/results/ihp-sg13g2/mspa_engine/eco"
base    = "build/engine/results/ihp-sg13g2/mspa_engine/base"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mspa_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mspa_engine.shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# =============================================================================
# Macros and inserted logic
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The delay buffers of the top's bench, which tests the engine where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"
