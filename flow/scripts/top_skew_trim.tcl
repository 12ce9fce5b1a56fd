# =============================================================================
# top_skew_trim.tcl - core_clk skew of both levels on the routed top
# =============================================================================

# The requirements hold core_clk to a skew of 0.8 ns over every flop and SRAM
# of the top and the engines. The taps are balanced after the tree
# (top_clock_balance.tcl) on placement estimates, but the tap trees are
# routed later: in run MS17 the routed antenna 1 and antenna 2 trees came
# 0.4 to 0.5 ns later than their estimate at their far leaves, where one
# buffer drives up to 1.8 mm of Metal5, while the beam trees came out
# earlier. Flat timing then read 0.883 ns, from 3.004 ns at an antenna 3
# register to 3.887 ns at an antenna 2 register (slow corner).
#
# Here, on the routed database and its extraction, the tap groups are moved
# against each other by the delay cells ahead of their taps: one cell comes
# out of the chain of the group that holds the latest sink, or one more goes
# into the chain of the group that holds the earliest, whichever leaves the
# smaller skew, one step at a time while the skew falls and stays above the
# target. Only the chain's last net, between two cells that stand side by
# side, is cut or joined, so the extracted wires of the trees stay as they
# are timed. The engines are counted at the top's mean with the spread of
# their timing view, since engine_trim brings them there afterwards.
#
# The repair on the routed database (eco.tcl) runs this in every round in
# which the skew on the last extraction is over the target, and counts a
# skew over the limit less the margin as a violation, so that a round whose
# new routes push the skew up again does not end the repair as clean.
#
# top_engine_trim.tcl sources this file.

namespace eval skew_trim {
  variable target 0.65
  variable limit  [expr {0.8 - 0.05}]
  variable most   24
  variable kind   sg13g2_buf_2
  variable taps   {}
  variable groups {}
  variable index  0
  foreach name {gap0 gap1 gap2 antenna0 antenna1 antenna2 antenna3 beam0 beam1 beam2 beam3} {
    lappend taps clock_tap_$name
  }
}

# Midway between the early and the late arrival of core_clk's rising edge at
# a pin, in ns, at one corner. Empty where core_clk does not arrive, and
# where another clock arrives too (the lane registers behind the test clock
# muxes, which the functional mode gives to the lane clocks).
proc skew_trim::arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set others 0
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) (\S+) \(clock prop\)} [$path tag] -> path_corner clock sense]
            || $path_corner ne $corner} {
          continue
        }
        if {$clock ne "core_clk"} {
          incr others
        } elseif {$edge eq "rise" && $sense eq "^"} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $times] || $others} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

# Earliest and latest midpoint of the engine view's clock tree paths, in ns
proc skew_trim::view_range {corner} {
  set key [string toupper $corner]_LIB_FILES
  set view [lsearch -inline -glob $::env($key) *mspa_engine_$corner.lib]
  if {$view eq ""} {
    utl::error FLW 950 "No engine view among $key."
  }
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 950 "No $kind rise for core_clk in $view."
    }
    lappend times $time
  }
  return $times
}

# The tap buffer that a clock pin hangs below, through the tree's buffers,
# inverters, clock gates and muxes; empty if none.
proc skew_trim::tap_of {iterm} {
  variable taps
  for {set step 0} {$step < 80} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] in $taps} {
      return [$inst getName]
    }
    set iterm ""
    foreach input {A CLK A0 A1} {
      set candidate [$inst findITerm $input]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"
          && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The top's core_clk sinks, each with its tap
proc skew_trim::collect {} {
  variable groups
  set groups [dict create]
  foreach pin [concat [all_registers -clock [get_clocks core_clk] -clock_pins] \
                 [get_pins -hierarchical */A_CLK]] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "mspa_engine" || [string match *lgcp* $cell] || [string match sg13g2_dl\[hl\]* $cell]} {
      continue
    }
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} {
      set tap other
    }
    dict lappend groups $tap $pin
  }
  dict for {tap pins} $groups {
    utl::info FLW 951 [format "%-20s %5d core_clk sinks." $tap [llength $pins]]
  }
}

# Figures at one corner: the earliest and latest sink of each group, the
# top's mean, and the engines, either as the view's spread about the top's
# mean (model 1) or at their pins' arrivals (model 0).
proc skew_trim::figures {corner model} {
  variable groups
  sta::find_timing_cmd 1
  set ranges [dict create]
  set sum 0.0
  set count 0
  dict for {tap pins} $groups {
    set low ""
    set high ""
    foreach pin $pins {
      set time [arrival $pin $corner]
      if {$time eq ""} {
        continue
      }
      set sum [expr {$sum + $time}]
      incr count
      if {$low eq "" || $time < [lindex $low 0]} {
        set low [list $time [get_full_name $pin]]
      }
      if {$high eq "" || $time > [lindex $high 0]} {
        set high [list $time [get_full_name $pin]]
      }
    }
    if {$low ne ""} {
      dict set ranges $tap [list $low $high]
    }
  }
  if {$count == 0} {
    utl::error FLW 952 "No top sink of core_clk at the $corner corner."
  }
  set mean [expr {$sum / $count}]
  lassign [view_range $corner] view_low view_high
  foreach k {0 1 2 3} {
    if {$model} {
      set base [expr {$mean - ($view_low + $view_high) / 2.0}]
    } else {
      set base [arrival [get_pins u_engine$k/core_clk] $corner]
      if {$base eq ""} {
        utl::error FLW 952 "No core_clk arrival at u_engine$k/core_clk."
      }
    }
    dict set ranges engine$k [list [list [expr {$base + $view_low}] u_engine$k] \
                                   [list [expr {$base + $view_high}] u_engine$k]]
  }
  return [list $ranges $mean]
}

# Skew and the groups that hold the earliest and the latest sink
proc skew_trim::spread {ranges} {
  set low ""
  set high ""
  dict for {name range} $ranges {
    lassign $range early late
    if {$low eq "" || [lindex $early 0] < [lindex $low 0]} {
      set low [list [lindex $early 0] $name [lindex $early 1]]
    }
    if {$high eq "" || [lindex $late 0] > [lindex $high 0]} {
      set high [list [lindex $late 0] $name [lindex $late 1]]
    }
  }
  return [list [expr {[lindex $high 0] - [lindex $low 0]}] $low $high]
}

# The skew with one group moved by a step, the others kept
proc skew_trim::moved {ranges name step} {
  lassign [dict get $ranges $name] early late
  lset early 0 [expr {[lindex $early 0] + $step}]
  lset late 0 [expr {[lindex $late 0] + $step}]
  dict set ranges $name [list $early $late]
  return [lindex [spread $ranges] 0]
}

# The cell that drives a tap's input, if it is one of the tap's own delay
# cells
proc skew_trim::chain_tail {tap} {
  set inst [[ord::get_db_block] findInst $tap]
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp "^${tap}_delay\\d+\$" [$driver getName]]
          || [string match skew_trim_${tap}_* [$driver getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Whether the tail cell can come out: only while another delay cell drives
# it, so that the tap never joins the trunk's long net.
proc skew_trim::removable {tap} {
  set tail [chain_tail $tap]
  if {$tail eq ""} {
    return 0
  }
  set net [[$tail findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      return [expr {[regexp "^${tap}_delay\\d+\$" $name] || [string match skew_trim_${tap}_* $name]}]
    }
  }
  return 0
}

# Delay of a tail cell with its output net, at the slow corner
proc skew_trim::step_of {tap} {
  set tail [chain_tail $tap]
  if {$tail eq ""} {
    return 0.1
  }
  set into [arrival [get_pins [$tail getName]/A] slow]
  set out  [arrival [get_pins $tap/A] slow]
  if {$into eq "" || $out eq ""} {
    return 0.1
  }
  return [expr {$out - $into}]
}

# Takes the tail cell out: the tap then hangs on the net ahead of it.
proc skew_trim::remove {tap} {
  set block [ord::get_db_block]
  set tail [chain_tail $tap]
  set input [[$tail findITerm A] getNet]
  set output [[$tail findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $tail} {
      lappend loads $iterm
    }
  }
  [$tail findITerm A] disconnect
  [$tail findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $tail
  odb::dbNet_destroy $output
}

# Puts one more delay cell between the tail cell and the tap.
proc skew_trim::insert {tap} {
  variable kind
  variable index
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name skew_trim_${tap}_$index
  incr index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $kind] $name]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set new [odb::dbNet_create $block ${name}_net]
  $new setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $new
  $input connect $new
}

# Skew at one corner as flat timing reads it, with the engines at their pins
proc skew_trim::skew {corner} {
  lassign [figures $corner 0] ranges mean
  return [spread $ranges]
}

proc skew_trim::report {title} {
  foreach corner {slow fast} {
    lassign [skew $corner] skew low high
    utl::info FLW 953 [format "%s, %s: core_clk skew %.3f ns, from %.3f ns (%s, %s) to %.3f ns (%s, %s)." \
      $title $corner $skew [lindex $low 0] [lindex $low 1] [lindex $low 2] \
      [lindex $high 0] [lindex $high 1] [lindex $high 2]]
  }
}

# Whether the skew at either corner is over the limit less its margin
proc skew_trim::over {} {
  variable limit
  foreach corner {slow fast} {
    if {[lindex [skew $corner] 0] > $limit} {
      return 1
    }
  }
  return 0
}

# The skew in excess of the limit less its margin, at the worse corner
proc skew_trim::excess {} {
  variable limit
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, [lindex [skew $corner] 0] - $limit)}]
  }
  return $worst
}

proc skew_trim::apply {round} {
  variable target
  variable most
  set changes 0
  for {set step 0} {$step < $most} {incr step} {
    lassign [figures slow 1] ranges mean
    lassign [spread $ranges] skew low high
    if {$skew <= $target} {
      break
    }
    set best ""
    set best_skew [expr {$skew - 0.005}]
    set late [lindex $high 1]
    if {$late ne "other" && ![string match engine* $late] && [removable $late]} {
      set trial [moved $ranges $late [expr {-[step_of $late]}]]
      if {$trial < $best_skew} {
        set best [list remove $late]
        set best_skew $trial
      }
    }
    set early [lindex $low 1]
    if {$early ne "other" && ![string match engine* $early] && [chain_tail $early] ne ""} {
      set trial [moved $ranges $early [step_of $early]]
      if {$trial < $best_skew} {
        set best [list insert $early]
        set best_skew $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best action tap
    $action $tap
    incr changes
    utl::info FLW 954 [format "Round %d: %s a delay cell at %s; skew %.3f ns (%s to %s), %.3f ns expected." \
      $round [expr {$action eq "remove" ? "removed" : "inserted"}] $tap $skew \
      [lindex $low 2] [lindex $high 2] $best_skew]
  }
  lassign [figures slow 1] ranges mean
  lassign [spread $ranges] skew low high
  utl::info FLW 955 [format "Round %d: %d delay cells moved; slow skew %.3f ns with the engines at the top's mean %.3f ns." \
    $round $changes $skew $mean]
  return $changes
}
