# =============================================================================
# top_fences.tcl - macro keep-outs and lane capture fences
# =============================================================================

source [file join [file dirname [info script]] keepouts.tcl]
source $::env(MSPA_OUTLINE_TCL)

# Lane capture fences
# Each lane's receive logic is held in a strip at the west edge beside its
# pins, so the capture flops sit next to the data pins and the lane tree
# stays short.
set block [ord::get_db_block]
set fence_width 40.0
set west $::floorplan(core_xmin)
foreach lane {0 1 2 3} {
  set low  $::floorplan(bank0_y_$lane)
  set high [expr {$::floorplan(bank1_y_$lane) + $::floorplan(sram_height)}]

  set region [odb::dbRegion_create $block lane_rx$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu $west] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu [expr {$west + $fence_width}]] [ord::microns_to_dbu $high]
  set group [odb::dbGroup_create $region lane_rx$lane]

  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane_rx$lane.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 930 "Lane $lane fence holds $members cells."
}
