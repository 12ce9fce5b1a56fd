# =============================================================================
# mspa_top.toml -- sign-off of the Cavansite-MSPA top level
# =============================================================================

include = "signoff/mspa_top.limits.toml"
design  = "design.json"

# The flat top holds four engines, and its LVS and decks ran several times
# longer than the engine's.
patience = 3

[vars]
results = "build/top/results/ihp-sg13g2/mspa_top/eco"
base    = "build/top/results/ihp-sg13g2/mspa_top/base"
engine  = "build/engine/results/ihp-sg13g2/mspa_engine/eco"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Decks
# =============================================================================

# The extra rules run flat on one thread and took 2 h 36 min on one engine
# (run E5), so the top runs the main rules only, as a release does at this
# size. Each engine's GDS passes the extra rules in its own run.
[decks]
extra_rules = false

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mspa_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mspa_top.shift.sdc"]

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "mspa_engine"
lef  = "$engine/mspa_engine.lef"
gds  = "$engine/6_final.gds"
lib  = { slow = "$engine/mspa_engine_slow.lib", typical = "$engine/mspa_engine_typ.lib", fast = "$engine/mspa_engine_fast.lib" }

# =============================================================================
# Clock-domain crossings
# =============================================================================

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lane_fifo*.write_*", "u_lane_fifo*.read_*"]
gated_by = ["u_lane_rx*.u_reset_sync.rst_n"]
reason   = "lane FIFO Gray pointers, whose top bit synthesis may share with the equal bit of the binary count. The lane side's synchronized reset clears the first stage of the read pointer, so that a short reset pulse leaves no old read pointer against the cleared write pointer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_lane_fifo*.ready", "u_lane_rx*.u_reset_sync.rst_n", "u_lane_rx*.overflow_toggle"]
gated_by = ["u_lane_rx*.u_reset_sync.rst_n"]
reason   = "levels that change at most once per synchronizer delay: core side ready, lane side out of reset, overflow toggle. The lane side's synchronized reset clears the first stage of the ready, so that the lane side leaves a short reset with ready low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request", "u_regport.busy", "u_regport.acknowledge"]
reason = "four-phase register port handshake levels"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_fifo*.entry"]
reason = "a FIFO entry is read only after the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.request_we", "u_regport.request_addr", "u_regport.request_wdata"]
reason = "held by the front end while request is high, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.access_rdata"]
reason = "held by the core side while acknowledge is high, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer in every domain that it reaches. core_rst_n also has one on the register clock, through which the register front end learns of a core reset"

# =============================================================================
# Inserted logic
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and each scan output is driven from a segment of the top's own flops after its engine"

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "scan lockup latches, open while their clock is low, where a chain leaves the core tree for a lane or register branch and ahead of each lane's falling-edge capture flops"
