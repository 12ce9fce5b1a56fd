# =============================================================================
# scan_stitch.tcl - scan chains by location
# =============================================================================

# The chains are stitched after global placement, when the flops have their
# places. Each chain covers a horizontal band of the core and runs through it
# in stripes, alternately west to east and east to west, so that it starts and
# ends at the west edge, where the scan pins are.

set block [ord::get_db_block]

proc scan_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 950 "No port $name."
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer is placed on the pin, as buffer_ports would have done if the
# port had had a load at that time.
proc port_buffer {port name input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set inst [odb::dbInst_create $block $master $name]
  set box [[$block findBTerm $port] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc scan_order {flops chain_count stripe_height} {
  set by_height [lsort -integer -decreasing -index 2 [lmap inst $flops {
    linsert [centre $inst] 0 $inst
  }]]
  set per_chain [expr {int(ceil([llength $by_height] / double($chain_count)))}]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set top [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set stripes [expr {max(2, 2 * int(ceil(($top - $bottom) / double(2 * $stripe_height))))}]
    set pitch [expr {max(1, int(ceil(($top - $bottom + 1) / double($stripes))))}]
    array unset stripe
    foreach entry $band {
      lappend stripe([expr {($top - [lindex $entry 2]) / $pitch}]) $entry
    }
    set order {}
    for {set index 0} {$index < $stripes} {incr index} {
      if {![info exists stripe($index)]} {
        continue
      }
      set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 1 $stripe($index)] {
        lappend order [lindex $entry 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chain_count == 0 || [llength $flops] == 0} {
  utl::error FLW 951 "Found $chain_count scan inputs and [llength $flops] scan flops."
}

set scan_enable [scan_net scan_en]

set chain 0
set stripe_height [ord::microns_to_dbu 15.0]
foreach order [scan_order $flops $chain_count $stripe_height] {
  # Chain head
  set head_net [scan_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  port_buffer "scan_in\[$chain\]" "scan_in${chain}_buffer" $head_net $previous

  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Chain tail
  # The RTL ties scan_out low. The tie cell is removed and the port is driven
  # from the last flop through a buffer.
  set tail_net [scan_net "scan_out\[$chain\]"]
  foreach iterm [$tail_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  port_buffer "scan_out\[$chain\]" "scan_out${chain}_buffer" $previous $tail_net

  set first [lindex $order 0]
  set last  [lindex $order end]
  utl::info FLW 952 "Chain $chain: [llength $order] flops from [$first getName] to [$last getName]."
  incr chain
}
