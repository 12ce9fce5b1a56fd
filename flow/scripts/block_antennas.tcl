# =============================================================================
# block_antennas.tcl - diodes at the block edges and the SRAM inputs
# =============================================================================

# Sourced before global routing, at both levels. block_diodes.tcl says where
# the diodes go and why.
source [file join [file dirname [info script]] block_diodes.tcl]
block_diodes::add_missing block_diode_

global_connect
detailed_placement
check_placement
