# =============================================================================
# post_cts.tcl - timing repair once the clock tree is built
# =============================================================================

# The flow's own repair after the tree is skipped, because the port budgets
# count from the propagated clock arrivals, which the SDC sets up only once
# ::clock_tree_built is 1.
set ::clock_tree_built 1
read_sdc $::env(MSPA_SDC_FILE)
estimate_parasitics -placement

# Tree figures
report_clock_skew -setup
report_clock_min_period

repair_timing_helper

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
