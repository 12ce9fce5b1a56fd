# =============================================================================
# top_global_place.tcl - lane fences, scan chains, port buffers
# =============================================================================

# The chains are ordered by location, so the fenced cells are moved first.
# The scan outputs keep their buffers when the chains are stitched, so the
# port buffers are placed last.
set script_dir [file dirname [info script]]
source $script_dir/top_fences.tcl
source $script_dir/top_scan.tcl
source $script_dir/top_port_buffers.tcl
