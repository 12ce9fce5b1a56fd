# =============================================================================
# place_repair.tcl - setup repair on the placed design
# =============================================================================

# The flow sizes and buffers for timing only after the clock tree. Without a
# pass here the synchronous resets reach their registers through chains of
# the smallest buffers that repair_design leaves (over 3 ns at the top).
# PLACE_REPAIR_TNS limits the endpoints worked on beyond the worst, which
# keeps the pass to minutes while the RTL still misses by nanoseconds.
# Hold waits for the tree, since ideal clocks give no true hold figures.
set tns_percent $::env(PLACE_REPAIR_TNS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $tns_percent -match_cell_footprint

# Rebuffer chains
# The first pass leaves rebuffer cells strung in series on side paths, which
# later become the worst paths (2.0 ns against 0.9 ns). The chained ones are
# removed and a second pass only sizes and swaps.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $tns_percent -match_cell_footprint \
  -sequence "unbuffer,sizeup,swap"

detailed_placement
check_placement
estimate_parasitics -placement
