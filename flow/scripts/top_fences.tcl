# =============================================================================
# top_fences.tcl - lane capture fences after global placement
# =============================================================================

# The global placer mis-sizes a fence among these large fixed macros
# (negative free area, then GPL-0304), so the fences are created after it and
# its cells are pulled inside for the detailed placer to legalize.
source $::env(MSPA_OUTLINE_TCL)

set block [ord::get_db_block]
set fence_width 40.0
set west $::floorplan(core_xmin)
foreach lane {0 1 2 3} {
  set low  $::floorplan(bank0_y_$lane)
  set high [expr {$::floorplan(bank1_y_$lane) + $::floorplan(sram_height)}]

  set x_min [ord::microns_to_dbu $west]
  set x_max [ord::microns_to_dbu [expr {$west + $fence_width}]]
  set y_min [ord::microns_to_dbu $low]
  set y_max [ord::microns_to_dbu $high]

  set region [odb::dbRegion_create $block lane_rx$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region lane_rx$lane]

  set members 0
  foreach inst [$block getInsts] {
    if {![string match "u_lane_rx$lane.*" [$inst getName]]} {
      continue
    }
    $group addInst $inst
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $x_min), $x_max - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y_min), $y_max - [$box getDY])}]
    $inst setLocation $x $y
    incr members
  }
  utl::info FLW 930 "Lane $lane fence holds $members cells."
}
