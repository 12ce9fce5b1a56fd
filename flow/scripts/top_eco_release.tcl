# =============================================================================
# top_eco_release.tcl - free the held port delay cells before the ECO
# =============================================================================

# The register port's delay cells (top_tree_fixes.tcl) are held through the
# tree and route stages against the repair's unbuffering. The repair on the
# routed database then buffers the long wire in front of them, which a held
# load stops (ODB-1211, then RSZ-3006 on net5490 in round 2 of run MS8), so
# the hold is taken off here. Their paths have about 19 ns of setup slack,
# so no setup move removes them.
read_db $::env(MSPA_ECO_INPUT)

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_delay_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
if {$released != 33} {
  utl::error FLW 978 "$released port delay cells found in $::env(MSPA_ECO_INPUT), 33 expected."
}
utl::info FLW 977 "$released port delay cells released for the repair."

write_db $::env(MSPA_ECO_INPUT)
