# =============================================================================
# block_diodes.tcl - diodes beside the gates that outside metal can charge
# =============================================================================

# A net that crosses a hardened edge has metal on both sides, and neither
# side's check_antennas sees all of it: the engine abstract carries no
# antenna values, and the outside of a block's own ports is not routed yet.
# The strict copy of the kit's antenna deck counts a diode only from the
# metal that joins it, so a diode that the router reaches through a higher
# metal than the long wire protects nothing. A diode is therefore put beside
# each gate that such a net reaches, where the router joins the two on the
# lowest metals:
#   - each standard-cell input on a net of one of the block's own ports
#     (clock ports excepted), since the integrator's wire joins it there;
#   - each input pin of an SRAM that a tie cell does not drive, since the
#     SRAM's own wire takes up to 41% of the rule;
#   - each input pin of an engine instance, and each gate that an engine
#     output drives (the top).
# A target that already has a diode of the same net within
# block_diodes::reach um is left alone, so that the repair rounds on the
# routed database can call add_missing again after their repairs.

namespace eval block_diodes {
  variable master_name sg13g2_antennanp
  variable reach 50.0
}

# Nets of the clock sources, which get no diode: the clock checks read every
# load of a clock net, and each clock port drives one root buffer.
proc block_diodes::clock_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      } else {
        set iterm [$block findITerm $name]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc block_diodes::has_diode {net x y} {
  variable master_name
  variable reach
  set limit [ord::microns_to_dbu $reach]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

proc block_diodes::add {block net x y prefix} {
  variable master_name
  variable index
  if {[has_diode $net $x $y]} {
    return 0
  }
  set master [[ord::get_db] findMaster $master_name]
  while {[$block findInst ${prefix}$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master ${prefix}$index]
  incr index
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return 1
}

# Tie cells are placed beside the pin they drive, so their nets get none.
proc block_diodes::is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc block_diodes::is_gate {iterm} {
  variable master_name
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock]
                && [$master getName] ne $master_name}]
}

# Adds the missing diodes and returns their count. The caller legalizes.
proc block_diodes::add_missing {prefix} {
  variable index 0
  set block [ord::get_db_block]
  set clocks [clock_nets]
  set ports 0
  set srams 0
  set engines 0

  # Gates on the block's own port nets
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
        || [$net getName] in $clocks} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_gate $iterm]} {
        lassign [[$iterm getInst] getLocation] x y
        incr ports [add $block $net $x $y $prefix]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[string match RM_IHPSG13_* $kind]} {
      # SRAM inputs
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getName] in $clocks
            || [$net getSigType] ne "SIGNAL" || [is_tied $net]} {
          continue
        }
        set box [$iterm getBBox]
        incr srams [add $block $net [$box xMin] [$box yMin] $prefix]
      }
    } elseif {$kind eq "mspa_engine"} {
      # Engine inputs, and the gates that engine outputs drive
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          incr engines [add $block $net [$box xMin] [$box yMin] $prefix]
          continue
        }
        foreach load [$net getITerms] {
          if {[is_gate $load]} {
            lassign [[$load getInst] getLocation] x y
            incr engines [add $block $net $x $y $prefix]
          }
        }
      }
    }
  }
  utl::info FLW 980 "Diodes added: $ports at port gates, $srams at SRAM inputs,\
    $engines at engine pins."
  return [expr {$ports + $srams + $engines}]
}
