# =============================================================================
# latency.tcl - clock latency at register clock pins
# =============================================================================

# Early and late latency in ns of the rising transition at a register clock
# pin, measured from the source edge of clock_name. Every flop of the kit and
# every SRAM clocks on the rising transition at its pin. The list is empty when
# the worst arrival there comes from another clock.
proc sink_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set clock [sta::find_clock $clock_name]
  set latency {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return {}
    }
    if {![regexp { (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> source mark]
        || $source ne $clock_name} {
      return {}
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend latency [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
  }
  return $latency
}

# Early and late arrival in ns at a pin, over both transitions
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition min]
    if {$path ne "NULL"} {
      lappend early [expr {[$path arrival] * 1e9}]
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path ne "NULL"} {
      lappend late [expr {[$path arrival] * 1e9}]
    }
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The clock pin of a register instance
proc register_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
