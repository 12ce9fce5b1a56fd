# =============================================================================
# engine_pins.tcl - engine pin sides
# =============================================================================

set west_pins {}
set east_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match beam_* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}

set_io_pin_constraint -region left:*  -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins
