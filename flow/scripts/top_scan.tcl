# =============================================================================
# top_scan.tcl - top flops into the engine chains
# =============================================================================

# Chain i runs from scan_in[i] into scan_in[i % 2] of engine i / 2, as the
# RTL wires it, and from that engine's scan_out through a segment of the
# top's own flops to scan_out[i]. The engine inputs keep the RTL's nets, so
# equivalence checking sees no change at the engine pins. A segment ends on a
# single core_clk flop, so every chain starts and ends on core_clk.
#
# In shift mode the lane and register trees carry core_clk through their clock
# muxes, on branches of their own. A lockup latch (open while its clock is
# low) on the launching clock is put wherever a segment leaves the core tree
# or a branch, and ahead of each lane's falling-edge capture flops, which
# would otherwise take the same bit as the flop before them.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock source of a flop before the tree: the core_clk port or a clock mux,
# and whether an inverter lies between.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none $inverted]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [list [[$driver getInst] getName] $inverted]
    }
  }
}

# A synchronizer's stages form one unit, so that a first stage is always
# followed by its second and drives no other flop's scan input.
proc units_of {flops} {
  set members [dict create]
  foreach inst $flops {
    dict set members [$inst getName] $inst
  }
  set next_stage [dict create]
  set later [dict create]
  foreach inst $flops {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set stage [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $members [$stage getName]]} {
      dict set next_stage [$inst getName] $stage
      dict set later [$stage getName] 1
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $later [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $next_stage [[lindex $unit end] getName]]} {
      lappend unit [dict get $next_stage [[lindex $unit end] getName]]
    }
    lappend units $unit
  }
  return $units
}

# Greedy nearest-neighbour order of units from a start point
proc tour {units x y} {
  set left {}
  foreach unit $units {
    lappend left [linsert [centre [lindex $unit 0]] 0 $unit]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best 0]
    lappend order {*}$unit
    lassign [centre [lindex $unit end]] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

proc lockup {name clock_net data_net near} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign [centre $near] x y
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# Flops by clock
set core_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  lassign [clock_source $inst] source inverted
  if {$source eq "core_clk" && !$inverted} {
    lappend core_flops $inst
  } elseif {[regexp {^u_lane_rx(\d)\.} $source -> lane]} {
    lappend lane_flops($lane,$inverted) $inst
  } elseif {[string match u_regport.* $source] && !$inverted} {
    lappend register_flops $inst
  } else {
    utl::error FLW 960 "[$inst getName] is clocked from $source (inverted $inverted)."
  }
}

# Scan enable
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm X] getNet]
  }
}
foreach inst $scan_flops {
  [$inst findITerm SCE] connect $enable
}

# Segment sizes
# Chain 2k takes lane k and chain 7 the register port. The core flops fill
# every segment up to the same size, north to south, in whole units.
set chain_count 8
set per_chain [expr {int(ceil([llength $scan_flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota($chain) $per_chain
}
foreach lane {0 1 2 3} {
  incr quota([expr {2 * $lane}]) -[expr {[llength $lane_flops($lane,0)] + [llength $lane_flops($lane,1)]}]
}
incr quota(7) -[llength $register_flops]

set by_height [lsort -integer -decreasing -index 1 [lmap unit [units_of $core_flops] {
  list $unit [lindex [centre [lindex $unit 0]] 1]
}]]
set chain 0
set core_units(0) {}
set filled 0
foreach entry $by_height {
  set unit [lindex $entry 0]
  if {$filled >= $quota($chain) && $chain < $chain_count - 1} {
    incr chain
    set core_units($chain) {}
    set filled 0
  }
  lappend core_units($chain) $unit
  incr filled [llength $unit]
}

# Chains
set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mspa_engine"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set engines $index $inst
  }
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set engine [dict get $engines [expr {$chain / 2}]]
  set engine_output [$engine findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set previous [$engine_output getNet]

  # The output buffer (or the port) moves from the engine to the segment end.
  set tail_iterms {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tail_iterms $iterm
    }
  }
  set tail_bterms [$previous getBTerms]
  foreach iterm $tail_iterms {
    $iterm disconnect
  }

  # The last core flop is the single one nearest the scan output pin.
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set best ""
  foreach unit $core_units($chain) {
    if {[llength $unit] != 1} {
      continue
    }
    lassign [centre [lindex $unit 0]] x y
    set distance [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  set units [lsearch -all -inline -not -exact $core_units($chain) $best]

  set pin_box [$engine_output getBBox]
  set sequence [tour $units [$pin_box xMin] [$pin_box yMin]]
  set groups {}
  if {$chain % 2 == 0} {
    set lane [expr {$chain / 2}]
    lappend groups [units_of $lane_flops($lane,0)] [units_of $lane_flops($lane,1)]
  }
  if {$chain == 7} {
    lappend groups [units_of $register_flops]
  }

  foreach inst $sequence {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  foreach group $groups {
    set last [lindex $sequence end]
    set previous [lockup scan_lockup${chain}_$lockups [[$last findITerm CLK] getNet] $previous $last]
    incr lockups
    lassign [centre $last] x y
    set sequence [tour $group $x $y]
    foreach inst $sequence {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
  }
  # A falling-edge flop hands over to the rising core flop half a cycle
  # later, so no latch is needed there. Any other branch gets one.
  set last [lindex $sequence end]
  if {$chain == 7} {
    set previous [lockup scan_lockup${chain}_$lockups [[$last findITerm CLK] getNet] $previous $last]
    incr lockups
  }
  set final [lindex $best 0]
  [$final findITerm SCD] connect $previous
  set tail [[$final findITerm Q] getNet]
  foreach iterm $tail_iterms {
    $iterm connect $tail
  }
  foreach bterm $tail_bterms {
    $bterm connect $tail
  }

  utl::info FLW 961 "Chain $chain: [$engine getName]/scan_out\[[expr {$chain % 2}]\] through\
    the top's flops to [$final getName]."
}
utl::info FLW 962 "Top flops [llength $scan_flops], [llength $core_flops] on core_clk,\
  $lockups lockup latches."
