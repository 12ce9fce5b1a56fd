# =============================================================================
# timing_report.tcl - worst paths of a stage at the slow corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(MSPA_REPORT_STAGE)] ? $::env(MSPA_REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set prefix [lindex [split $stage _] 0]
set report $::env(REPORTS_DIR)/${prefix}_timing.rpt

# Summary
report_wns -max          >  $report
report_tns -max          >> $report
report_worst_slack -min  >> $report

# Worst endpoints
report_checks -path_delay max -scenes slow -group_path_count 50 \
  -endpoint_path_count 1 -format summary >> $report

# Every failing endpoint, for grouping by register
report_checks -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -format end > $::env(REPORTS_DIR)/${prefix}_endpoints.rpt

# Worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {fanout capacitance slew input_pin} -digits 3 >> $report

# Design rules
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
