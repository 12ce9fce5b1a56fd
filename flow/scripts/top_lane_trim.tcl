# =============================================================================
# top_lane_trim.tcl - lane FIFO clock branches against the capture flops
# =============================================================================

# Sign-off holds each lane clock's port registers within 0.6 ns of the mean
# arrival at all its registers, and the FIFO registers set that mean. In run
# MS15 lane 1's FIFO spread over 300 um in y, where the other lanes' FIFOs
# take 100 to 130 um. The last trunk buffer then drove 0.248 pF and the
# first level of the FIFO tree 0.329 pF, against 0.045 and 0.109 pF in
# lane 0, and the FIFO registers came 0.4 to 0.5 ns after the other lanes'.
# Sign-off read the lane's port skew as 0.654 ns.
#
# Here, on the routed database and its extraction, a lane whose FIFO side is
# late gets larger buffers on that side, one at a time, each time the one
# that brings the lane's mean closest to its rising capture flops, until
# the difference is within the limit below. The capture flops and the
# matched data chains are not touched.
#
# top_engine_trim.tcl sources this file, and its apply calls lane_trim::apply
# in the first round of the top's repair.

namespace eval lane_trim {
  variable corner slow
  variable limit  0.45
  variable most   12
  variable driver sg13g2_buf_16
}

# Midway between the early and the late arrival of a clock's rising edge at
# a register clock pin, in ns; empty where the clock does not arrive rising.
proc lane_trim::arrival {pin clock} {
  variable corner
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) (\S+) \(clock prop\)} [$path tag] -> path_corner path_clock sense]
          && $path_corner eq $corner && $path_clock eq $clock && $sense eq "^"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

# Mean of the lane's registers less the mean of its rising capture flops
proc lane_trim::lateness {k} {
  sta::find_timing_cmd 0
  set clock lane_clk$k
  set sum 0.0
  set count 0
  set capture_sum 0.0
  set capture_count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
    if {[string match "u_lane_rx$k.in_phase*" [get_full_name [$pin instance]]]} {
      set capture_sum [expr {$capture_sum + $time}]
      incr capture_count
    }
  }
  if {$count == 0 || $capture_count == 0} {
    utl::error FLW 975 "Lane $k: no rising lane_clk$k arrival at its registers or capture flops."
  }
  return [expr {$sum / $count - $capture_sum / $capture_count}]
}

proc lane_trim::apply {} {
  variable limit
  variable most
  variable driver
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $driver]
  set resized 0
  foreach k {0 1 2 3} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[string match "lane${k}_fifo_*" [$inst getName]]
          && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && [[$inst getMaster] getName] ne $driver} {
        lappend candidates $inst
      }
    }
    set before [lateness $k]
    set late $before
    set steps {}
    while {$late > $limit && [llength $steps] < $most} {
      set best ""
      set best_late $late
      foreach inst $candidates {
        if {[[$inst getMaster] getName] eq $driver} {
          continue
        }
        set old [$inst getMaster]
        $inst swapMaster $master
        set trial [lateness $k]
        $inst swapMaster $old
        if {$trial < $best_late - 0.005} {
          set best $inst
          set best_late $trial
        }
      }
      if {$best eq ""} {
        break
      }
      $best swapMaster $master
      lappend steps [$best getName]
      set late $best_late
      incr resized
    }
    utl::info FLW 974 [format "Lane %d: FIFO side %.3f ns after the capture flops, %.3f ns after %d buffers resized to %s%s." \
      $k $before $late [llength $steps] $driver [expr {[llength $steps] ? " ([join $steps {, }])" : ""}]]
  }
  return $resized
}
