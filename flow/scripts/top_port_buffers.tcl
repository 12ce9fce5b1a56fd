# =============================================================================
# top_port_buffers.tcl - output port buffers beside their pins
# =============================================================================

# The global placer pulls the buffers that buffer_ports puts on the outputs
# toward their drivers, and the wire left between buffer and pin drops out of
# the top's timing views, whose load axis stands for the whole load of that
# buffer. Each buffer is moved to the free site nearest its pin, and the
# repair that follows buffers the long wire in front of it.
set block [ord::get_db_block]
set db    [ord::get_db]

# The buffers are set FIRM, which every later legalization keeps as fixed and
# the resizer never removes. Do-not-touch would stop repair_design from
# buffering the wire in front of them (ODB-1211, then RSZ-3006), a blockage
# would keep out only the other cells, and re-placing them would be needed
# after every legalization up to the ECO.
# They take the SDC's driving cell of the inputs, because the load beyond the
# pin is the chip's.
set port_buffer [$db findMaster sg13g2_buf_4]

# Rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}
set height [[[lindex [$block getRows] 0] getBBox] dy]

# Free x nearest to x in a row, or "" when the row is full
proc free_x {row_name x width low high site} {
  global taken
  set x [expr {$low + ((min(max($x, $low), $high - $width) - $low) / $site) * $site}]
  set spans [expr {[info exists taken($row_name)] ? $taken($row_name) : {}}]
  set candidates [list $x]
  foreach span $spans {
    lassign $span start end
    lappend candidates [expr {$low + int(ceil(double($end - $low) / $site)) * $site}]
    lappend candidates [expr {$low + (($start - $width - $low) / $site) * $site}]
  }
  set best ""
  foreach candidate $candidates {
    if {$candidate < $low || $candidate + $width > $high} {
      continue
    }
    set clear 1
    foreach span $spans {
      lassign $span start end
      if {$candidate < $end && $candidate + $width > $start} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

# Output ports along their pins
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set box [$bterm getBBox]
    lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set ports [lsort -integer -index 1 [lsort -integer -index 2 $ports]]

global taken
array unset taken
set distances {}
foreach entry $ports {
  lassign $entry bterm pin_x pin_y
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]
      || ![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    utl::error FLW 935 "[$bterm getName] is not driven by a buffer of its own."
  }
  set inst [[lindex $iterms 0] getInst]
  $inst swapMaster $port_buffer
  set width [$port_buffer getWidth]

  set best ""
  foreach row_entry [lsort -integer -index 0 [lmap row_entry $rows {
    linsert $row_entry 0 [expr {abs([lindex $row_entry 2] + $height / 2 - $pin_y)}]
  }]] {
    lassign $row_entry row_distance row low y high site
    if {$best ne "" && $row_distance >= $best_cost} {
      break
    }
    set x [free_x [$row getName] [expr {$pin_x - $width / 2}] $width $low $high $site]
    if {$x eq ""} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $pin_x) + $row_distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $row $x $y]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 936 "No free site for the buffer of [$bterm getName]."
  }

  lassign $best row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken([$row getName]) [list $x [expr {$x + $width}]]
  set taken([$row getName]) [lsort -integer -index 0 $taken([$row getName])]
  lappend distances [expr {$best_cost / 1000.0}]
}

set distances [lsort -real $distances]
utl::info FLW 937 [format "%d output buffers beside their pins, %.1f um at most, median %.1f um." \
  [llength $distances] [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]]]
