# =============================================================================
# mspa_engine.toml -- sign-off of the beam engine partition
# =============================================================================

include = "signoff/mspa_engine.limits.toml"
design  = "designs/mspa_engine.json"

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
