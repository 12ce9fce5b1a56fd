# =============================================================================
# eco.tcl - repair on the routed database with extracted parasitics
# =============================================================================

# The make target copies the routed database in as eco_input.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set ::clock_tree_built 1
read_sdc $::env(MSPA_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_dir $::env(MSPA_ECO_DIR)
file mkdir $eco_dir

# Extraction at the slow and fast corners
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] block_diodes.tcl]
proc read_corner_spefs {prefix} {
  write_corner_spefs $prefix
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

proc report_figures {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "ECO slew violations [sta::max_slew_violation_count]"
  puts "ECO capacitance violations [sta::max_capacitance_violation_count]"
}

read_corner_spefs $eco_dir/before
report_figures "before repair"

# Rounds are kept apart and the best one is written as 6_1_fill at the end.
# Every round routes all signal nets again, and in run MS5 the engine went
# from +0.095 ns before repair to -0.094 and -0.215 ns after two rounds,
# although the routed input had no violation. A violation count of slew and
# capacitance comes first, then the worst negative slack.
# The antenna violation count of the routed wires comes before both.
# At the top, the core_clk skew over its limit less the margin of
# top_skew_trim.tcl comes next.
proc round_score {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  list $::antenna_count \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
    [expr {$::skew_trim ? [skew_trim::excess] : 0.0}] \
    [expr {-min(0.0, $setup, $hold)}]
}

proc better {score best} {
  foreach a $score b $best {
    if {$a < $b} {
      return 1
    }
    if {$a > $b} {
      return 0
    }
  }
  return 0
}

set ::antenna_count [check_antennas]
set best_file  $::env(RESULTS_DIR)/eco_input

# Each round repairs on the last extraction, routes every signal net again
# and extracts. Nets that a round changes are timed on placement estimates,
# so the next round corrects them on their extracted wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [expr {$setup < 0 || $hold < 0 || $::antenna_count > 0
                || [sta::max_slew_violation_count] > 0
                || [sta::max_capacitance_violation_count] > 0
                || ($::skew_trim && [skew_trim::over])}]
}

# The smallest buffer is kept out, because the new nets are timed on
# placement estimates. In the engine's first ECO a buf_1 split off for
# fanout took 0.83 ns once routed and the worst path went from +0.17 to
# -0.25 ns.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Loads far from their driver
# repair_design buffers on the placement estimate of a net, so it leaves a
# net that is short by that estimate but long once routed. In run MS4 the
# top kept 19 capacitance misses (read_result registers driving 1.1 mm of
# band wire at 356 fF, against 300) and 5 slew misses at engine-pin diodes
# after two rounds. Each net within the repair margin of a limit on its
# extracted wire after repair_design gets a buffer halfway to its far loads,
# which it then drives. The loads beyond half the driver's farthest distance
# are the far ones. In run MS5, with only the nets over a limit split, the top
# ended with 2 slew and 5 capacitance pins just over, on nets that were under
# the limit before the round's routing.
proc split_far_loads {round} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set margin $::env(MSPA_ECO_SLEW_MARGIN)
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "max capacitance*" $line]} {
      set margin $::env(MSPA_ECO_CAP_MARGIN)
    }
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)\s*$} $line \
           -> pin_name limit value]
        && $value > $limit * (1.0 - $margin / 100.0)} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        lappend names [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set index 0
  foreach net_name [lsort -unique $names] {
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]
        || [llength [get_ports -quiet -of_objects $net]]} {
      utl::warn FLW 983 "Round $round: $net_name is near a limit and is not split\
        (clock, held or port net)."
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads  [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      utl::warn FLW 984 "Round $round: $net_name has no single driver and is not split."
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    set placed {}
    set reach 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend placed [list $load $x $y $distance]
      set reach [expr {max($reach, $distance)}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach item $placed {
      lassign $item load x y distance
      if {$distance > $reach / 2} {
        lappend far $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set count [llength $far]
    set x [expr {($x0 + $sum_x / $count) / 2}]
    set y [expr {($y0 + $sum_y / $count) / 2}]
    set name eco${round}_split${index}_
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    incr index
  }
  utl::info FLW 982 "Round $round: $index nets near a limit split at their far loads."
}

# The top's engine clock pins are brought to the mean arrival of its own
# registers in the first round (top_engine_trim.tcl), ahead of its repair.
# The core_clk skew of both levels is trimmed at the tap chains
# (top_skew_trim.tcl) in the first round where it is over its target, and
# in a later round where the last one's routes left it over its limit less
# the margin.
set engine_trim 0
set ::skew_trim 0
set skew_due 0
if {[info exists ::env(MSPA_ECO_ENGINE_TRIM)] && $::env(MSPA_ECO_ENGINE_TRIM)} {
  source [file join [file dirname [info script]] top_engine_trim.tcl]
  set engine_trim [engine_trim::measure]
  set ::skew_trim 1
  skew_trim::collect
  skew_trim::report "Before repair"
  set skew_due [expr {[lindex [skew_trim::skew slow] 0] > $skew_trim::target}]
}
set best_score [round_score]

set rounds [expr {[violations] || $engine_trim || $skew_due ? $::env(MSPA_ECO_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  # Pins of every net before repair
  # A net whose pins, cells or places change afterwards gets new guides.
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  if {$::skew_trim && ($round == 1 ? $skew_due : [skew_trim::over])} {
    skew_trim::apply $round
  }
  if {$round == 1 && $engine_trim} {
    engine_trim::apply
  }

  # Slew, capacitance and fanout, then setup and hold
  repair_design -slew_margin $::env(MSPA_ECO_SLEW_MARGIN) -cap_margin $::env(MSPA_ECO_CAP_MARGIN)
  split_far_loads $round
  repair_timing -setup -setup_margin $::env(MSPA_ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $::env(MSPA_ECO_HOLD_MARGIN) -verbose

  # The repairs can put new gates on port, SRAM and engine nets, and each
  # of those gets a diode beside it as before global routing.
  block_diodes::add_missing eco${round}_diode_

  # Cells that kept their master are locked, so the legalizer moves only the
  # new and resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 981 "Round $round: $changed nets get new guides."

  global_route -end_incremental

  # Every signal wire is taken up and routed again on its guides. Routed over
  # the kept wires, the engine's first ECO started at 312,400 violations and
  # did not converge, and reading the kept wires back stopped the router at
  # off-grid port and macro pins (DRT-1010).
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  # Detailed route, then antenna rounds
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
  # Diodes are placed with a margin below the rule's ratio, and the check is
  # made once more after the last pass, so that a round that ends with an
  # antenna violation says so and loses against one without. In run MS8 the
  # top kept round 2 with spine_8547_4_net at a Metal2 ratio of 254.74
  # against 200, which the plain loop of three passes had left.
  detailed_route {*}$route_args
  set antenna_passes $::env(MSPA_ECO_ANTENNA_PASSES)
  set antenna_margin $::env(MSPA_ECO_ANTENNA_MARGIN)
  set pass 0
  while {[set ::antenna_count [check_antennas]] > 0 && $pass < $antenna_passes} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route {*}$route_args
    incr pass
  }
  utl::info FLW 987 "Round $round: $::antenna_count nets break an antenna rule after $pass repair passes."

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extraction drops the router's min-area patches, so the database is
  # written first.
  set round_file $::env(RESULTS_DIR)/eco_round$round
  orfs_write_db $round_file.odb
  write_sdc -no_timestamp $round_file.sdc

  read_corner_spefs $eco_dir/round$round
  report_figures "after round $round"
  if {$::skew_trim} {
    skew_trim::report "After round $round"
  }
  set score [round_score]
  if {[better $score $best_score]} {
    set best_file  $round_file
    set best_score $score
  }
  if {![violations]} {
    break
  }
}

utl::info FLW 985 "[file tail $best_file] is kept: $best_score antenna, slew and\
  capacitance violations, skew over its limit less the margin and worst negative slack in ns."
file copy -force $best_file.odb $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $best_file.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
