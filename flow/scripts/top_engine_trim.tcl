# =============================================================================
# top_engine_trim.tcl - engine clock pins against the top's registers
# =============================================================================

# The port budgets count from the mean core_clk arrival at the registers
# (at_mean_arrival in the SDC). Sign-off sees the engines as timing views, so
# its mean is that of the top's own registers. Flat timing sees the 26,868
# engine registers as well, and they set its mean. In run MS11 the engines'
# registers arrived 0.153 ns before the top's at the slow corner (3.178
# against 3.331 ns, flat), so the flat reference lay 0.14 ns earlier than
# sign-off's, and an output and an input missed in flat timing by what they
# passed in sign-off. The balancing after the tree (top_clock_balance.tcl)
# matches the groups on placement estimates, with steps of one buffer, and
# left the top's groups up to 0.19 ns above the engines.
#
# Here, on the routed database and its extraction, each engine's register
# mean (its pin's arrival plus the midpoint of the clock tree path of its
# slow view) is brought to the mean of the top's core_clk sinks by buffers
# between the engine's tap buffer and its pin. The tap's own net is 4 um
# long, so cutting it loses no wire that the extraction had timed, and the
# new nets join cells that stand side by side. The slow corner sets the
# count, since the output setup is judged there. The repair that follows in
# the same round mends the paths between the levels that the later engine
# clock moves.
#
# eco.tcl sources this file when MSPA_ECO_ENGINE_TRIM is 1 (the top only).
# The lane clocks' FIFO branches are trimmed in the same step
# (top_lane_trim.tcl), after the core_clk skew trim of the taps
# (top_skew_trim.tcl), which eco.tcl calls first.

source [file join [file dirname [info script]] top_lane_trim.tcl]
source [file join [file dirname [info script]] top_skew_trim.tcl]

namespace eval engine_trim {
  variable corner    slow
  variable tolerance 0.015
  variable most      4
  variable kinds     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  variable driver    sg13g2_buf_16
}

# Midway between the early and the late arrival of core_clk's rising edge
# at a pin, in ns, at one corner. It is empty where core_clk does not arrive,
# and where another clock arrives too: the flow leaves test_mode free, so
# core_clk also reaches the lane registers through the test clock muxes,
# which the functional mode sets to the lane clocks.
proc engine_trim::arrival {pin} {
  variable corner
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

# Midpoint of the engine view's clock tree path at the corner, in ns
proc engine_trim::view_insertion {} {
  variable corner
  set key [string toupper $corner]_LIB_FILES
  set view [lsearch -inline -glob $::env($key) *mspa_engine_$corner.lib]
  if {$view eq ""} {
    utl::error FLW 964 "No engine view among $key."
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
      utl::error FLW 964 "No $kind rise for core_clk in $view."
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The top's core_clk sinks: register clock pins and SRAM clock pins outside
# the engines. Clock gates and scan lockup latches are part of the tree. A
# register that only core_clk's rising edge reaches is a sink; the others
# are counted apart.
proc engine_trim::top_mean {} {
  set sum 0.0
  set count 0
  set other 0
  set clock [get_clocks core_clk]
  foreach pin [concat [all_registers -clock $clock -clock_pins] [get_pins -hierarchical */A_CLK]] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {$cell eq "mspa_engine" || [string match *lgcp* $cell] || [string match sg13g2_dl\[hl\]* $cell]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      incr other
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 965 "No top sink of core_clk."
  }
  return [list [expr {$sum / $count}] $count $other]
}

proc engine_trim::engine_mean {k} {
  variable insertion
  sta::find_timing_cmd 0
  set time [arrival [get_pins u_engine$k/core_clk]]
  if {$time eq ""} {
    utl::error FLW 963 "No core_clk arrival at u_engine$k/core_clk."
  }
  return [expr {$time + $insertion}]
}

# Inserts a buffer of the given master right after the engine's tap buffer,
# ahead of the cells inserted before it, and returns it.
proc engine_trim::insert {k master index} {
  set block [ord::get_db_block]
  set tap [$block findInst clock_tap_engine$k]
  set output [$tap findITerm X]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set name engine_trim${k}_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$tap getLocation]
  $inst setPlacementStatus PLACED
  set new [odb::dbNet_create $block ${name}_net]
  $new setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new
  return $inst
}

# Takes a trial buffer out again.
proc engine_trim::remove {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Figures before any change, and whether a trim is due
proc engine_trim::measure {} {
  variable insertion
  variable tolerance
  variable target
  variable before
  set insertion [view_insertion]
  sta::find_timing_cmd 1
  lassign [top_mean] target count other
  utl::info FLW 966 [format "Top: %d core_clk sinks at %.3f ns (slow, extracted), %d registers of other clocks left out; engine view insertion %.3f ns." \
    $count $target $other $insertion]
  set due 0
  foreach k {0 1 2 3} {
    dict set before $k [engine_mean $k]
    set shortfall [expr {$target - [dict get $before $k]}]
    utl::info FLW 966 [format "Engine %d: registers at %.3f ns, %+.3f ns to the top's mean." \
      $k [dict get $before $k] $shortfall]
    if {$shortfall > $tolerance} {
      set due 1
    }
  }
  foreach k {0 1 2 3} {
    if {[lane_trim::lateness $k] > $lane_trim::limit} {
      set due 1
    }
  }
  return $due
}

# The engine pin keeps a sg13g2_buf_16 as its driver, as the tree built it,
# so that its slew and the engines' insertion stay as the views have them:
# the first step puts a sg13g2_buf_16 between the tap and the pin. Each
# further step tries another sg13g2_buf_16 at the head of the chain and
# every size of the tap, which now drives one input, and keeps the change
# that leaves the least error, while that error shrinks. On run MS11's routed
# top, a sg13g2_buf_8 driving the pin in place of the tap took the pin's
# slow slew from 0.082 to 0.130 ns.
proc engine_trim::try {k action kind index} {
  set block [ord::get_db_block]
  set tap [$block findInst clock_tap_engine$k]
  if {$action eq "insert"} {
    return [list insert [insert $k $kind $index]]
  }
  set old [[$tap getMaster] getName]
  $tap swapMaster [[ord::get_db] findMaster $kind]
  return [list resize $old]
}

proc engine_trim::undo {k undo} {
  lassign $undo action item
  if {$action eq "insert"} {
    remove $item
  } else {
    set tap [[ord::get_db_block] findInst clock_tap_engine$k]
    $tap swapMaster [[ord::get_db] findMaster $item]
  }
}

proc engine_trim::apply {} {
  variable tolerance
  variable target
  variable most
  variable kinds
  variable before
  variable driver
  # The skew trim ahead of this one can move the top's mean.
  sta::find_timing_cmd 1
  set target [lindex [top_mean] 0]
  set inserted 0
  foreach k {0 1 2 3} {
    set mean  [dict get $before $k]
    set error [expr {abs($target - $mean)}]
    set steps {}
    set index 0
    set tap [[ord::get_db_block] findInst clock_tap_engine$k]
    if {$target - $mean > $tolerance} {
      try $k insert $driver $index
      incr index
      incr inserted
      lappend steps "insert $driver"
      set mean  [engine_mean $k]
      set error [expr {abs($target - $mean)}]
    }
    while {$error > $tolerance && [llength $steps] < $most} {
      set best ""
      foreach action {insert resize} {
        foreach kind [expr {$action eq "insert" ? $driver : $kinds}] {
          if {$action eq "resize" && $kind eq [[$tap getMaster] getName]} {
            continue
          }
          set undo [try $k $action $kind $index]
          set trial [engine_mean $k]
          undo $k $undo
          if {abs($target - $trial) < $error} {
            set error [expr {abs($target - $trial)}]
            set best [list $action $kind]
          }
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best action kind
      try $k $action $kind $index
      if {$action eq "insert"} {
        incr index
        incr inserted
      }
      lappend steps "$action $kind"
      set mean [engine_mean $k]
    }
    utl::info FLW 967 [format "Engine %d: %s; registers from %.3f to %.3f ns against %.3f ns." \
      $k [expr {[llength $steps] ? [join $steps {, }] : "no change"}] [dict get $before $k] $mean $target]
  }
  utl::info FLW 968 "$inserted buffers between the engine taps and the engine clock pins."
  return [expr {$inserted + [lane_trim::apply]}]
}
