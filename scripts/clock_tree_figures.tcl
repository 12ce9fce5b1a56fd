# =============================================================================
# clock_tree_figures.tcl - core_clk arrivals of a placed or routed top
# =============================================================================

set root     [file dirname [file dirname [file normalize [info script]]]]
set corner   $::env(MSPA_CORNER)
set database $::env(MSPA_ODB)

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR)      $flow_home/platforms/ihp-sg13g2
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1

# Views of one corner
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set engine_view $root/build/engine/results/ihp-sg13g2/mspa_engine/eco/mspa_engine_$corner.lib
array set cell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
array set sram_view {
  slow RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  fast RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib($corner)
read_liberty $sram_lib/$sram_view($corner)
read_liberty $engine_view
read_db $database

# Functional mode as sign-off reads it
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $root/constraints/mspa_top.func.sdc
source $root/flow/scripts/layer_rc.tcl

# A global-routed database is read with the routes it holds, and routed
# again only where it holds none, so that the figures are those of the
# flow's own route.
if {[info exists ::env(MSPA_GLOBAL_ROUTE)]} {
  source $root/flow/scripts/fastroute.tcl
  if {![grt::have_routes]} {
    puts "no global routes in $database, routed again"
    global_route
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

# =============================================================================
# Arrivals
# =============================================================================

# Midway between the early and the late arrival of the rising edge, in ns,
# or empty where core_clk does not reach the pin in this mode
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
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

proc summary {name values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-30s %5d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f" \
    $name [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Engine clock tree path from its view
set handle [open $engine_view]
set text [read $handle]
close $handle
set text [string range $text [string first {pin("core_clk")} $text] end]
foreach kind {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
  if {![regexp $pattern $text -> engine_path($kind)]} {
    error "no ${kind}_clock_tree_path in $engine_view"
  }
}

# Top registers and SRAMs, by region
source $root/build/top/floorplan/outline.tcl
set strip_x [ord::microns_to_dbu $::floorplan(east_strip_x)]
set top   {}
set strip {}
set sink_pins [dict create]
foreach pin [concat [all_registers -clock core_clk -edge_triggered -clock_pins] \
                    [get_pins -hierarchical */A_CLK]] {
  dict set sink_pins [get_full_name $pin] $pin
}
dict for {name pin} $sink_pins {
  set inst [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $inst] name] eq "mspa_engine"} {
    continue
  }
  set time [arrival $pin]
  if {$time eq ""} {
    continue
  }
  set top_arrival([sta::sta_to_db_pin $pin]) $time
  lappend top $time
  if {[lindex [[sta::sta_to_db_inst $inst] getLocation] 0] > $strip_x} {
    lappend strip $time
  }
}

# Each SRAM against the registers of its own delay buffer
set srams {}
set offsets {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set time [arrival $pin]
  set unit [lindex [split [get_full_name $pin] .] 0]
  set own {}
  foreach register [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match $unit.* [get_full_name $register]] && $register ne $pin} {
      lappend own {*}[arrival $register]
    }
  }
  lappend srams $time
  lappend offsets [expr {$time - [tcl::mathop::+ {*}$own] / [llength $own]}]
}

# Engines
set pins {}
set engine_low {}
set engine_high {}
foreach pin [get_pins u_engine*/core_clk] {
  set time [arrival $pin]
  lappend pins $time
  lappend engine_low  [expr {$time + $engine_path(min)}]
  lappend engine_high [expr {$time + $engine_path(max)}]
}

# Registers on the beam and epoch ports
set names {}
foreach cell [get_fanin -to [get_ports {beam*_i* beam*_q* beam*_valid}] -startpoints_only -only_cells -flat] {
  lappend names [get_full_name $cell]
}
foreach cell [get_fanout -from [get_ports {beam*_ready epoch}] -endpoints_only -only_cells -flat] {
  lappend names [get_full_name $cell]
}
set ports {}
foreach name [lsort -unique $names] {
  set clock [get_pins -quiet -of_objects [sta::find_instance $name] -filter "name == CLK"]
  if {[llength $clock]} {
    lappend ports {*}[arrival $clock]
  }
}

# =============================================================================
# Report
# =============================================================================

puts "corner $corner, engine clock tree path $engine_path(min) to $engine_path(max) ns"
summary "top registers and SRAMs" $top
summary "  in the east strip" $strip
summary "SRAM clock pins" $srams
summary "engine clock pins" $pins
summary "engine registers, earliest" $engine_low
summary "engine registers, latest" $engine_high
summary "port registers" $ports

set all [concat $top $engine_low $engine_high]
set low  [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "flat insertion %6.3f, skew %6.3f" $high [expr {$high - $low}]]

puts [format "SRAM clock pins against their registers %+6.3f to %+6.3f" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

set mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
set distance [tcl::mathfunc::max {*}[lmap time $ports {expr {abs($time - $mean)}}]]
puts [format "port registers at most %6.3f from their mean" $distance]

# Cells of the tree above the clock muxes, dummy loads included
proc tree_cells {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [tree_cells [$output getNet]]
      }
    }
  }
  return $count
}
puts "tree cells [tree_cells [[ord::get_db_block] findNet core_clk]]"

# =============================================================================
# Taps and trunk
# =============================================================================

# Sink pins below a net, through the tree's buffers, inverters, delay cells
# and clock muxes
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate|mux2)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks_below [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set block [ord::get_db_block]
set names {clock_feed clock_center clock_north clock_south clock_channel_north clock_strip_north
           clock_channel_south clock_strip_south clock_tap_gap0 clock_tap_gap1 clock_tap_gap2}
foreach k {0 1 2 3} {
  lappend names clock_tap_antenna$k clock_tap_channel$k clock_tap_beam$k clock_tap_engine$k
}
puts [format "%-22s %7s %7s %5s %7s %7s %7s %8s %8s  %s" buffer input output sinks min mean max \
  "wire um" "cap pF" "layers (um)"]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set times {}
  foreach pin [sinks_below $net] {
    if {[info exists top_arrival($pin)]} {
      lappend times $top_arrival($pin)
    }
  }
  set sta_net [get_nets [$net getName]]
  set capacitance [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e12}]
  # Guides are whole routing cells, so each is counted one cell short.
  set layers {}
  foreach wire [$net getGuides] {
    set box [$wire getBox]
    set along [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr layers [[$wire getLayer] getName] [expr {int([ord::dbu_to_microns $along])}]
  }
  set length [tcl::mathop::+ 0 {*}[dict values $layers]]
  # An engine tap is shown at the engine's registers.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set time [arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set times [list [expr {$time + $engine_path(min)}] [expr {$time + $engine_path(max)}]]
    }
  }
  set low --
  set mean --
  set high --
  if {[llength $times]} {
    set low  [format %.3f [tcl::mathfunc::min {*}$times]]
    set high [format %.3f [tcl::mathfunc::max {*}$times]]
    set mean [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  puts [format "%-22s %7.3f %7.3f %5d %7s %7s %7s %8d %8.3f  %s" $name \
    [arrival [sta::find_pin $name/A]] [arrival [sta::find_pin $name/X]] [llength $times] \
    $low $mean $high $length $capacitance $layers]
}
