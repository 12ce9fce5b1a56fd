# =============================================================================
# timing_report.tcl - placed timing, worst paths at the slow corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing.rpt

# Summary
report_wns -max          >  $report
report_tns -max          >> $report
report_worst_slack -min  >> $report

# Worst endpoints
report_checks -path_delay max -scenes slow -group_path_count 50 \
  -endpoint_path_count 1 -format summary >> $report

# Every failing endpoint, for grouping by register
report_checks -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0 -format end > $::env(REPORTS_DIR)/3_endpoints.rpt

# Worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {fanout capacitance slew input_pin} -digits 3 >> $report

# Design rules
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
