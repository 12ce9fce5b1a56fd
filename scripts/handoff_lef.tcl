# =============================================================================
# handoff_lef.tcl - block abstract read with the kit
# =============================================================================

foreach lef $::view(kit_lefs) {
  read_lef $lef
}
read_lef $::view(lef)

set master ""
foreach library [[ord::get_db] getLibs] {
  foreach candidate [$library getMasters] {
    if {[$candidate getName] eq $::view(macro)} {
      set master $candidate
      set dbu [$library getDbUnitsPerMicron]
    }
  }
}
if {$master eq ""} {
  puts "LEF missing $::view(macro)"
  exit 1
}

# Macro
set site [$master getSite]
set symmetry {}
foreach {axis test} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
  if {[$master $test]} {
    lappend symmetry $axis
  }
}
lassign [$master getOrigin] origin_x origin_y
puts "LEF macro [$master getName]"
puts "LEF class [$master getType]"
puts "LEF size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
puts "LEF origin [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}]"
puts "LEF site [expr {$site eq "NULL" ? "none" : [$site getName]}]"
puts "LEF symmetry [expr {$symmetry eq {} ? "none" : [join $symmetry ,]}]"

# Pins, one line for each shape
foreach term [$master getMTerms] {
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      puts [format "LEF shape %s %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getIoType] \
              [$term getSigType] $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts "LEF pin_without_shape [$term getName] [$term getIoType] [$term getSigType]"
  }
}

# Obstructions
set layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} {
    lappend layers [$layer getName]
  }
}
puts "LEF obstructions [join $layers ,]"
puts "LEF done"
