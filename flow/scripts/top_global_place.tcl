# =============================================================================
# top_global_place.tcl - lane fences, then scan chains
# =============================================================================

# The chains are ordered by location, so the fenced cells are moved first.
set script_dir [file dirname [info script]]
source $script_dir/top_fences.tcl
source $script_dir/top_scan.tcl
