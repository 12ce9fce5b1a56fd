# =============================================================================
# keepouts.tcl - placement blockages around every macro
# =============================================================================

# The blockages are added after the macro placer has run, because it counts
# them as well as the macros against the free area (MPL-0065).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}
