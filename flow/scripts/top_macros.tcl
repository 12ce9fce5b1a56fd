# =============================================================================
# top_macros.tcl - delay-buffer SRAMs and engines
# =============================================================================

source $::env(MSPA_OUTLINE_TCL)

set block [ord::get_db_block]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 920 "[$inst getName] at ($x, $y) $orient."
}

# Delay buffers
# Bank 0 of each antenna is mirrored so that its pins face up into the
# channel of its pair, and bank 1 above it keeps its pins at the bottom.
set placed_banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set indices [regexp -all -inline {\d+} [$inst getName]]
  set antenna [lindex $indices 0]
  set bank    [lindex $indices end]
  if {$bank == 0} {
    place_fixed $inst $::floorplan(sram_x) $::floorplan(bank0_y_$antenna) MX
  } else {
    place_fixed $inst $::floorplan(sram_x) $::floorplan(bank1_y_$antenna) R0
  }
  incr placed_banks
}

# Engines
set placed_engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mspa_engine"} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> engine
  place_fixed $inst $::floorplan(engine_column_x) $::floorplan(engine_y_$engine) R0
  incr placed_engines
}

if {$placed_banks != 8 || $placed_engines != 4} {
  utl::error FLW 921 "Placed $placed_banks SRAMs and $placed_engines engines, expected 8 and 4."
}
