# =============================================================================
# top_global_route.tcl - routing layers again, then engine diodes
# =============================================================================

# The layer settings are read again, because the database keeps the signal
# layers but not always the clock layers of the floorplan.
set script_dir [file dirname [info script]]
source $script_dir/fastroute.tcl
source $script_dir/block_antennas.tcl

# No repair at global route
# Setup and hold repair here stopped twice on a clock tree net with GRT-0183
# (heap underflow in 3D maze routing, runs T6 and MS3). The top is repaired
# on the routed and extracted database instead (eco.tcl).
set ::env(SKIP_INCREMENTAL_REPAIR) 1
