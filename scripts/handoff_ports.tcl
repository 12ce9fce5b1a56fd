# =============================================================================
# handoff_ports.tcl - port timing of both levels, flat
# =============================================================================

foreach library $::view(liberty) {
  read_liberty $library
}
read_verilog $::view(engine_netlist)
read_verilog $::view(top_netlist)
link_design mspa_top

# The timing views were written with the clock ports undriven, without
# derates and with the source latency at 0, so this session does the same.
# Their arcs take no port delays either, so the SDC's are left out while it is
# read, and every data input starts at 0 ns on the default arrival clock
# instead, as write_timing_model sets it. A port delay would only shift the
# start of each path.
set ::clock_tree_built 1
set ::mspa_timing_views 1
rename set_input_delay sdc_input_delay
rename set_output_delay sdc_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $::view(sdc)
rename set_input_delay ""
rename set_output_delay ""
rename sdc_input_delay set_input_delay
rename sdc_output_delay set_output_delay
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

sta::set_use_default_arrival_clock 1
set data_inputs [all_inputs -no_clocks]
set_input_delay 0.0 $data_inputs

# The load goes on ahead of the SPEF files, because a set_load after
# read_spef is timed wrongly on the nets across each engine's edge.
set_load $::view(load) [all_outputs]

read_spef $::view(top_spef)
foreach engine $::view(engines) {
  read_spef -path $engine $::view(engine_spef)
}
sta::find_timing 1

foreach port [concat [all_inputs] [all_outputs]] {
  puts "PORTLIST [get_full_name $port]"
}

# =============================================================================
# Clock to output
# =============================================================================

# Latest arrival of each transition at the port from the rising edge of each
# clock, as write_timing_model takes it
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  array unset latest
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark] || $mark ne "^"} {
        continue
      }
      set delay [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      set key $clock,$transition
      if {![info exists latest($key)] || $delay > $latest($key)} {
        set latest($key) $delay
      }
    }
    $paths finish
  }
  foreach key [lsort [array names latest]] {
    lassign [split $key ,] clock transition
    puts "PORT output $name $clock rising_edge $transition [format %.5f $latest($key)]"
  }
}

# =============================================================================
# Setup and hold at the inputs
# =============================================================================

# Each arc of the timing view is measured on the worst endpoint of its
# capture edge, as write_timing_model takes it: setup is data delay less
# capture clock delay plus the setup time, hold is capture clock delay less
# data delay plus the hold time.
proc port_margin {port check transition clock edge} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set from [expr {$transition eq "rise" ? "-rise_from" : "-fall_from"}]
  set to [expr {$edge eq "rising" ? "-rise_to" : "-fall_to"}]
  set ends [find_timing_paths $from $port $to [get_clocks $clock] -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set path [$path_end path]
    set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set clock_delay [$path_end target_clk_delay]
    if {$check eq "setup"} {
      set margin [expr {$data - $clock_delay + [$path_end margin]}]
    } else {
      set margin [expr {$clock_delay - $data + [$path_end margin]}]
    }
    set endpoint [get_full_name [[$path_end vertex] pin]]
    puts "PORT input [get_full_name $port] $clock ${check}_$edge $transition [format %.5f [expr {$margin * 1e9}]] $endpoint"
  }
}

dict for {name arcs} $::view(arcs) {
  set port [get_ports $name]
  foreach {clock check edge} $arcs {
    foreach transition {rise fall} {
      port_margin $port $check $transition $clock $edge
    }
  }
}

# Capture clocks that each port reaches, so that an arc missing from the
# timing view is found. Paths are grouped by capture clock.
foreach port $data_inputs {
  foreach side {max min} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $ends {
      if {![$path_end is_unconstrained] && [$path_end target_clk] ne "NULL"} {
        puts "REACH [get_full_name $port] [get_name [$path_end target_clk]] $side"
      }
    }
  }
}

# =============================================================================
# Parasitics
# =============================================================================

report_parasitic_annotation > $::view(reports)/annotation_$::view(corner).rpt
puts "DONE ports"
