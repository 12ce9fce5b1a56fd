# =============================================================================
# lane_timing.tcl - lane clock insertion against the data pins
# =============================================================================

source [file join [file dirname [info script]] latency.tcl]

read_db $::own(odb)
foreach library $::own(liberty) {
  read_liberty $library
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::own(sdc)
if {$::own(spef) ne ""} {
  read_spef $::own(spef)
} else {
  source $::own(wire_rc)
  estimate_parasitics -placement
}
sta::find_timing 1

# Every capture flop of a lane is found as an endpoint of its data pins
foreach lane {0 1 2 3} {
  set clock lane_clk$lane
  foreach port [get_ports lane_data$lane*] {
    set port_arrival [pin_arrival [sta::get_port_pin $port]]
    set ends [find_timing_paths -from $port -path_delay max -unique_paths_to_endpoint \
                -group_path_count 16 -endpoint_path_count 1]
    foreach path_end $ends {
      set data_pin [[$path_end vertex] pin]
      set flop [$data_pin instance]
      set clock_pin [register_clock_pin $flop]
      if {$clock_pin eq ""} {
        continue
      }
      set latency [sink_latency $clock_pin $clock]
      set data_arrival [pin_arrival $data_pin]
      if {$latency eq "" || $data_arrival eq "" || $port_arrival eq ""} {
        puts "RESULT unclocked $lane [get_full_name $port] [get_full_name $flop]"
        continue
      }
      set data_early [expr {[lindex $data_arrival 0] - [lindex $port_arrival 0]}]
      set data_late  [expr {[lindex $data_arrival 1] - [lindex $port_arrival 1]}]
      puts "RESULT capture $lane [get_full_name $port] [get_full_name $flop] $latency $data_early $data_late"
    }
  }
}
