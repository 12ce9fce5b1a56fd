# =============================================================================
# top_tree_fixes.tcl - far sinks on inner tree nets, register port outputs
# =============================================================================

# Sourced after the lane trees and the tap balance, ahead of the shared
# repair, whose detailed_placement legalizes the cells added here.

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_beside {inst point} {
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Far sinks on inner tree nets
# =============================================================================

# The tree builder can hang a register on an inner net of its tree, whose
# buffer stands among the next level's buffers. In run MS7 it put
# u_delay_buffer3.write_enable, 240 um north of its driver across lane 2's
# upper bank, on clknet_5_7_0_clock_tap_antenna2_net_regs beside two leaf
# buffers, and its clock pin had a slew of 178 ps at the typical corner
# against the limit of 150 ps (1 of 3,689 clock pins). Each register that an
# inner net (one that also drives a tree buffer) reaches from further than
# far_sink_um gets a buffer of its own beside it.
set far_sink_um     100.0
set far_sink_buffer sg13g2_buf_4
set far_limit [ord::microns_to_dbu $far_sink_um]
set far_master [$db findMaster $far_sink_buffer]

set far_sinks {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      lappend registers $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr buffers
      }
    }
  }
  if {$buffers == 0} {
    continue
  }
  set from [[$driver getInst] getBBox]
  foreach iterm $registers {
    set to [[$iterm getInst] getBBox]
    set distance [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
    if {$distance > $far_limit} {
      lappend far_sinks [list $iterm $net $distance]
    }
  }
}

set index 0
foreach entry $far_sinks {
  lassign $entry iterm net distance
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $far_master far_sink_clock$index]
  set box [$inst getBBox]
  place_beside $buffer [list [$box xMin] [$box yMin]]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block far_sink_clock${index}_net]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  $iterm connect $out
  utl::info FLW 985 [format "%s/%s moved off %s (%.1f um from its driver) onto far_sink_clock%d." \
    [$inst getName] [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance] $index]
  incr index
}
utl::info FLW 984 "$index far sinks on inner tree nets buffered."

# =============================================================================
# Register port outputs
# =============================================================================

# In shift mode the register port's flops take core_clk through the reg_clk
# mux from a tap, about 0.23 ns before the mean arrival of core_clk at the
# fast corner, and the output budget counts from that mean with a minimum of
# 0 ns. Clock-to-output and the output buffer alone then leave nothing: run
# MS7 missed output hold at reg_rdata[15] by 4.7 ps in shift at the fast
# corner. A delay cell between each register port output's driver and its
# output buffer adds about 0.1 ns there. In functional mode these outputs
# are timed on reg_clk with 19.7 ns of setup slack at the slow corner (MS7),
# so the cell costs nothing that binds. The cells are held against the
# repair's unbuffering, and joined to the supplies first, since
# global_connect skips a held cell.
set port_delay_cell [$db findMaster sg13g2_dlygate4sd1_1]
set port_delays {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match reg_rdata* $name] && $name ne "reg_ack"} {
    continue
  }
  set port_net [$bterm getNet]
  set port_buffer [driver_of $port_net]
  if {$port_buffer eq ""} {
    utl::error FLW 983 "Output $name has no driver."
  }
  set buffer_inst [$port_buffer getInst]
  set input [$buffer_inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    utl::error FLW 982 "Output $name is driven by [$buffer_inst getName], which is not a buffer."
  }
  set source_net [$input getNet]
  set source [driver_of $source_net]
  if {$source eq ""} {
    utl::error FLW 981 "The output buffer of $name has an undriven input."
  }
  set suffix [string map {[ _ ] _} $name]
  set cell [odb::dbInst_create $block $port_delay_cell port_delay_$suffix]
  set box [$buffer_inst getBBox]
  place_beside $cell [list [$box xMin] [$box yMin]]
  $input disconnect
  [$cell findITerm A] connect $source_net
  set out [odb::dbNet_create $block port_delay_${suffix}_net]
  [$cell findITerm X] connect $out
  $input connect $out
  lappend port_delays $cell
}
if {[llength $port_delays] != 33} {
  utl::error FLW 980 "[llength $port_delays] register port outputs found, 33 expected (reg_rdata\[31:0\] and reg_ack)."
}
global_connect
foreach cell $port_delays {
  $cell setDoNotTouch 1
}
utl::info FLW 979 "[llength $port_delays] register port outputs get a delay cell ahead of their buffer."
