# =============================================================================
# handoff_sdc_figures.tcl - clocks and slacks of a timed session
# =============================================================================

# Slacks are in ns with five decimals, so that two sessions of the same
# design and constraints print the same lines.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return unconstrained
  }
  return [format %.5f $value]
}

proc write_sdc_figures {path} {
  set out [open $path w]

  # Clocks
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] $clock]
  }
  foreach entry [lsort -index 0 $clocks] {
    lassign $entry name clock
    set waveform {}
    foreach edge [$clock waveform] {
      lappend waveform [format %.5f [sta::time_sta_ui $edge]]
    }
    set sources {}
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
    puts $out [format "clock %s period %.5f waveform %s sources %s propagated %d" $name \
      [get_property $clock period] [join $waveform ,] [join [lsort $sources] ,] \
      [get_property $clock is_propagated]]
  }

  # Worst and total negative slack
  foreach side {max min} {
    puts $out [format "worst %s %s tns %.5f violations %d" $side \
      [slack_text [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]]
  }

  # Every endpoint
  set lines {}
  foreach pin [sta::endpoints] {
    lappend lines [format "endpoint %s %s %s" [get_full_name $pin] \
      [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
  }
  puts $out [join [lsort $lines] \n]
  close $out
}
