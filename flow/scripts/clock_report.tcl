# =============================================================================
# clock_report.tcl - insertion and spread of every clock tree
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MSPA_REPORT_STAGE)
load_design $stage.odb $stage.sdc
source /opt/signoff/sdc.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
puts $report "Clock arrivals at the active edge of every register, and at macro clock pins (ns)"
puts $report [format "%-12s %-8s %7s %8s %8s %8s %8s" clock corner sinks min mean max spread]

# Registers
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  set times [dict create]
  dict for {pin corners} $pins {
    set unit [lindex [split [get_full_name $pin] .] 0]
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e9}]
      lappend unit_times($clock,$corner,$unit) [expr {$time * 1e9}]
    }
  }
  dict for {corner values} $times {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-12s %-8s %7d %8.3f %8.3f %8.3f %8.3f" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    set register_mean($clock,$corner) $mean
  }
}

# Macro clock pins against the mean of the registers on the same clock, and
# of those in the macro's own unit
puts $report ""
puts $report [format "%-40s %-12s %-8s %8s %9s %9s" pin clock corner arrival "vs mean" "vs unit"]
foreach block_inst [[ord::get_db_block] getInsts] {
  if {![[$block_inst getMaster] isBlock]} {
    continue
  }
  set inst [get_cells [$block_inst getName]]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        set arrival [expr {$time * 1e9}]
        set offset [expr {[info exists register_mean($clock,$corner)] ? $arrival - $register_mean($clock,$corner) : 0.0}]
        set unit [lindex [split [get_full_name $pin] .] 0]
        set unit_offset --
        if {[info exists unit_times($clock,$corner,$unit)]} {
          set values $unit_times($clock,$corner,$unit)
          set unit_offset [format %+.3f [expr {$arrival - [tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
        puts $report [format "%-40s %-12s %-8s %8.3f %+9.3f %9s" \
          [get_full_name $pin] $clock $corner $arrival $offset $unit_offset]
      }
    }
  }
}
close $report
