# =============================================================================
# engine_macros.tcl - model table placement
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]

set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend tables $inst
  }
}
if {[llength $tables] != 1} {
  utl::error FLW 901 "Expected one model table, found [llength $tables]."
}
set table [lindex $tables 0]

# Table position
# The window registers take the west quarter of the core, so the table starts
# there and leaves the east half to the combiner and the output FIFO.
set x [expr {[$core xMin] + ([$core dx] / 4 / $site_width) * $site_width}]
set y [$core yMin]

# MX turns the pin edge, which is the bottom edge in the LEF, to the north.
$table setOrient MX
$table setLocation $x $y
$table setPlacementStatus FIRM

set box [$table getBBox]
utl::info FLW 902 "Model table [$table getName] at\
  ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) MX."
