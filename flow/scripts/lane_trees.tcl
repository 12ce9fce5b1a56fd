# =============================================================================
# lane_trees.tcl - lane clock trees matched to their data pins
# =============================================================================

# The tree builder hangs each lane's capture flops on leaves of the FIFO
# branch, about 900 um away in the crossbar band, so its lane branches are
# taken out here and every lane is built again by hand.

source $::env(MSPA_OUTLINE_TCL)

set block [ord::get_db_block]

# =============================================================================
# Settings
# =============================================================================

set delay_cell       sg13g2_dlygate4sd1_1
set delay_stages     1
set stage_cell       sg13g2_buf_2
set data_stages      5
set capture_delay    3
set capture_buffer   sg13g2_buf_4
set capture_inverter sg13g2_inv_2
set split_cell       sg13g2_buf_2
set branch_cell      sg13g2_buf_8
set trunk_spacing    350.0
set ::tree_fanout    8

# The FIFO trunk now runs on to the FIFO instead of ending in the channel,
# which adds the legs to the FIFO's height and across to it (up to 500 um
# for lane 0).
# Repeaters every 350 um keep each lane's count at the 3 to 5 of run MS7,
# where 250 um would give lanes 0 and 3 two or three more, each about
# 0.13 ns at the slow corner on their FIFO side. The trunk segments of MS7
# (up to 250 um, 0.06 pF with pins) gave slews of 0.04 to 0.07 ns at the
# slow corner, so a buf_8 is far from its limits on 350 um.

# Delay before and after the mux
# Sign-off holds a clock's port registers within 0.6 ns (3% of the lane
# period) of the mean arrival at all its registers. In run MS4 the 85 FIFO
# and receive registers of a lane, behind the mux and the trunk to the FIFO,
# averaged 2.09 to 2.36 ns at the slow corner and the capture flops 1.17 to
# 1.27 ns, 0.80 to 0.99 ns early, with four delay cells ahead of the mux and
# none after it. The requirements cap the capture flops' insertion at 1.5 ns,
# so the FIFO side comes earlier instead: one delay cell stays ahead of the
# mux and three stand after it on the capture branch alone. The capture
# flops keep their cells and insertion, the rest of the lane comes three
# delay cells (about 0.6 ns slow) earlier, and the data chains are unchanged.
# On the top's tree stage with placement estimates, the capture flops' worst
# distance from the mean went from 0.96 to 1.00 ns to 0.30 to 0.36 ns slow
# and 0.19 to 0.23 ns fast. In shift the mux skips only the cell ahead of it,
# so the lane pins' shift hold margin (+1.32 ns slow and +0.57 ns fast in
# MS4) loses three delay cells, about 0.6 and 0.27 ns.
set clock_chain   [lrepeat $delay_stages $delay_cell]
set capture_chain [lrepeat $capture_delay $delay_cell]
set data_chain    [concat $clock_chain $capture_chain [lrepeat $data_stages $stage_cell]]

# =============================================================================
# Netlist helpers
# =============================================================================

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Loads below a net through buffers, delay cells and inverters, each with its
# parity. The cells passed are listed in ::passed_cells.
proc sinks_below {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd)} $master]} {
      lappend ::passed_cells $inst
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
        lappend found {*}[sinks_below [$output getNet] $next]
      }
      continue
    }
    lappend found [list $iterm $parity]
  }
  return $found
}

proc remove_passed_cells {keep_net} {
  set nets {}
  foreach inst [lsort -unique $::passed_cells] {
    set output [output_of $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {$net ne $keep_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set ::passed_cells {}
}

proc add_cell {master_name name point {group ""}} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
  if {$group ne ""} {
    $group addInst $inst
  }
  return $inst
}

# Nets and cells are named apart, since a Verilog reader stops on a wire and
# an instance of one name.
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

# A chain of cells of the given masters from net, whose last output drives
# loads. The cells are returned.
proc add_chain {net loads masters prefix point group} {
  set cells {}
  set index 0
  foreach master $masters {
    set inst [add_cell $master ${prefix}_stage$index $point $group]
    [input_of $inst] connect $net
    set net [add_net ${prefix}_stage$index]
    [output_of $inst] connect $net
    lappend cells $inst
    incr index
  }
  foreach load $loads {
    $load connect $net
  }
  return $cells
}

# The point at a distance along a path of horizontal and vertical legs
proc point_along {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg} {
      if {$x1 != $x0} {
        return [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}] $y0]
      }
      return [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $corners end]
}

# Groups of at most ::tree_fanout, split along the wider side so that every
# group but the last is full.
proc split_groups {items} {
  set count [llength $items]
  if {$count <= $::tree_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
  set first [expr {$::tree_fanout * ($groups / 2)}]
  return [concat [split_groups [lrange $sorted 0 $first-1]] [split_groups [lrange $sorted $first end]]]
}

# Levels of buffers over the items {iterm x y} until at most ::tree_fanout are
# left, which are connected to net.
proc build_levels {net items master prefix group} {
  set level 0
  while {[llength $items] > $::tree_fanout} {
    set drivers {}
    set index 0
    foreach members [split_groups $items] {
      set point [mean_point [lmap item $members {lrange $item 1 2}]]
      set inst [add_cell $master ${prefix}_level${level}_$index $point $group]
      set out [add_net ${prefix}_level${level}_${index}_out]
      [output_of $inst] connect $out
      foreach item $members {
        [lindex $item 0] connect $out
      }
      lappend drivers [list [input_of $inst] {*}$point]
      incr index
    }
    set items $drivers
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
}

# =============================================================================
# Lanes
# =============================================================================

set west_limit [ord::microns_to_dbu $::floorplan(macro_column_x)]
set spacing    [ord::microns_to_dbu $trunk_spacing]
# The FIFO trunk turns 10 um east of the SRAMs' east edge, in the 20 um gap
# between the banks and the crossbar band.
set east_limit [ord::microns_to_dbu [expr {$::floorplan(sram_x) + $::floorplan(sram_width) + 10.0}]]

set ::lane_chain_cells {}
foreach lane {0 1 2 3} {
  set group [$block findGroup lane_rx$lane]
  set mux   [$block findInst u_lane_rx$lane.u_clock_mux.u_mux2]
  set lane_net [[$mux findITerm X] getNet]

  # Sinks of the tree builder's branch
  set ::passed_cells {}
  set sinks [sinks_below $lane_net 0]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  remove_passed_cells $lane_net

  set capture {}
  set quadrature {}
  set near {}
  set far {}
  foreach sink $sinks {
    lassign $sink iterm parity
    set inst [$iterm getInst]
    set point [centre $inst]
    set item [list $iterm {*}$point]
    if {$parity} {
      lappend quadrature $item
    } elseif {[string match "u_lane_rx$lane.in_phase*" [$inst getName]]} {
      lappend capture $item
    } elseif {[lindex $point 0] < $west_limit} {
      lappend near $item
    } else {
      lappend far $item
    }
  }
  if {[llength $capture] != 4 || [llength $quadrature] != 4} {
    utl::error FLW 991 "Lane $lane has [llength $capture] rising and [llength $quadrature] falling\
      capture flops on its mux, 4 each expected."
  }

  # Capture stage
  # The mux stands among the capture flops, and the rising and falling flops
  # each get one cell after the capture delay.
  set capture_point [mean_point [lmap item [concat $capture $quadrature] {lrange $item 1 2}]]
  $mux setLocation {*}[lmap value $capture_point {expr {int($value)}}]
  set delay_cells [add_chain $lane_net {} $capture_chain lane${lane}_capture_delay $capture_point $group]
  lappend ::lane_chain_cells {*}$delay_cells
  set capture_net [[output_of [lindex $delay_cells end]] getNet]
  set inst [add_cell $capture_buffer lane${lane}_capture_clock $capture_point $group]
  [input_of $inst] connect $capture_net
  set net [add_net lane${lane}_capture_clock]
  [output_of $inst] connect $net
  foreach item $capture {
    [lindex $item 0] connect $net
  }
  set inst [add_cell $capture_inverter lane${lane}_quadrature_clock $capture_point $group]
  [input_of $inst] connect $capture_net
  set net [add_net lane${lane}_quadrature_clock]
  [output_of $inst] connect $net
  foreach item $quadrature {
    [lindex $item 0] connect $net
  }

  # Other branches
  # They leave the mux through one small buffer, which keeps the mux load, and
  # with it the shift-mode arrival at the capture flops, low.
  set inst [add_cell $split_cell lane${lane}_branch_clock $capture_point $group]
  [input_of $inst] connect $lane_net
  set branch_net [add_net lane${lane}_branch_clock]
  [output_of $inst] connect $branch_net

  # Receive logic beside the fence
  if {[llength $near]} {
    set point [mean_point [lmap item $near {lrange $item 1 2}]]
    set inst [add_cell $branch_cell lane${lane}_control_clock $point $group]
    [input_of $inst] connect $branch_net
    set net [add_net lane${lane}_control_clock]
    [output_of $inst] connect $net
    build_levels $net $near $branch_cell lane${lane}_control $group
  }

  # FIFO write side
  # The trunk runs east along the channel between the lane's two banks to
  # just past the SRAMs' east edge, turns up or down there to the FIFO's
  # height, and goes across to the FIFO, with one repeater at the middle of
  # each of its equal sections, so that the last net, to the FIFO's small
  # tree, is half a section long. In run MS7 the trunk ended in the channel
  # at x = 745 um, and the last net, to lane 1's FIFO 250 um south at
  # x = 960 um in the crossbar band, was routed west round the bank to
  # x = 28 um and back (about 2.2 mm and 0.417 pF): lane 1's registers behind
  # it came 0.6 ns later than those of the other lanes, and its port skew was
  # 0.728 ns against 0.6. Its branch to the FIFO's north half had gone down
  # in the gap between the bank and the band, where this trunk now turns.
  if {[llength $far]} {
    set target [mean_point [lmap item $far {lrange $item 1 2}]]
    lassign $capture_point start_x start_y
    lassign $target target_x target_y
    set channel_y [ord::microns_to_dbu [expr {($::floorplan(bank0_y_$lane) + $::floorplan(sram_height)
                                                + $::floorplan(bank1_y_$lane)) / 2}]]
    set corners [list $capture_point [list $start_x $channel_y] [list $east_limit $channel_y] \
                   [list $east_limit $target_y] $target]
    set path_length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set path_length [expr {$path_length + abs([lindex $to 0] - [lindex $from 0])
                                          + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set repeaters [expr {max(1, int(ceil(double($path_length) / $spacing)))}]
    set net $branch_net
    for {set index 0} {$index < $repeaters} {incr index} {
      set point [point_along $corners [expr {($index + 0.5) * double($path_length) / $repeaters}]]
      set inst [add_cell $branch_cell lane${lane}_fifo_trunk$index $point]
      [input_of $inst] connect $net
      set net [add_net lane${lane}_fifo_trunk${index}_out]
      [output_of $inst] connect $net
    }
    build_levels $net $far $branch_cell lane${lane}_fifo ""
    utl::info FLW 989 [format "Lane %d FIFO trunk: %.0f um, %d repeaters." $lane \
      [ord::dbu_to_microns $path_length] $repeaters]
  }

  # Pre-mux chain on the lane clock
  # Shift mode enters at the mux and skips this chain, while the data keep
  # their full delay, so the chain is also the lane pins' hold margin in shift.
  set port_net [[$block findBTerm lane_clk$lane] getNet]
  set ::passed_cells {}
  set loads [lmap sink [sinks_below $port_net 0] {lindex $sink 0}]
  foreach load $loads {
    $load disconnect
  }
  remove_passed_cells $port_net
  lappend ::lane_chain_cells {*}[add_chain $port_net $loads $clock_chain lane${lane}_clock $capture_point $group]

  # Data chains
  # Each data pin repeats the clock's delay cells before and after the mux,
  # and its buffers stand for the mux and the capture cell. The flow's input buffer is replaced.
  foreach bit {0 1 2 3} {
    set port_net [[$block findBTerm "lane_data$lane\[$bit\]"] getNet]
    set ::passed_cells {}
    set loads [lmap sink [sinks_below $port_net 0] {lindex $sink 0}]
    foreach load $loads {
      $load disconnect
    }
    remove_passed_cells $port_net
    set point [mean_point [lmap load $loads {centre [$load getInst]}]]
    lappend ::lane_chain_cells {*}[add_chain $port_net $loads $data_chain lane${lane}_data$bit $point $group]
  }

  utl::info FLW 990 "Lane $lane tree: [llength $capture] rising and [llength $quadrature] falling capture flops,\
    [llength $near] receive and [llength $far] FIFO sinks."
}

# Matched chains
# The chains are held against later repair, and a held cell is skipped by
# global_connect, so their supplies are joined first. In run MS4 the
# chains' 320 supply pins were left on no net.
global_connect
foreach inst $::lane_chain_cells {
  $inst setDoNotTouch 1
}
