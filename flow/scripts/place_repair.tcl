# =============================================================================
# place_repair.tcl - setup repair on the placed design
# =============================================================================

# The flow sizes and buffers for timing only after the clock tree. Without a
# pass here the synchronous resets reach their registers through chains of
# the smallest buffers that repair_design leaves (over 3 ns at the top).
# Only a tenth of the failing endpoints are worked on beyond the worst, which
# keeps the pass to minutes while the RTL still misses by nanoseconds.
# Hold waits for the tree, since ideal clocks give no true hold figures.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 10 -match_cell_footprint -verbose
detailed_placement
check_placement
estimate_parasitics -placement
