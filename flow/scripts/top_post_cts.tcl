# =============================================================================
# top_post_cts.tcl - lane trees, tap balance, tree fixes, then the shared repair
# =============================================================================

set script_dir [file dirname [info script]]
source $script_dir/lane_trees.tcl
source $script_dir/top_clock_balance.tcl
source $script_dir/top_tree_fixes.tcl
source $script_dir/post_cts.tcl
