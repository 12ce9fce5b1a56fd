# =============================================================================
# block_antennas.tcl - diodes at the engine boundary
# =============================================================================

# The engine abstract carries no antenna values, so nets across its edge can
# break the rule in the GDS while check_antennas passes. A diode is put beside
# each engine input pin and beside each gate that an engine output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net box index} {
  set inst [odb::dbInst_create $block $diode block_diode_$index]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mspa_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [$iterm getBBox] $count
      incr count
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        add_diode $block $diode $net [[$load getInst] getBBox] $count
        incr count
      }
    }
  }
}
utl::info FLW 980 "Added $count diodes at the engine pins."

global_connect
detailed_placement
check_placement
