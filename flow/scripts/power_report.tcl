# =============================================================================
# power_report.tcl - placed power and static IR drop estimate
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Power at a flat input activity
# Every input toggles in 10% of the cycles until the testbench activity is
# read. The activity that this propagates piles up in the adder trees, so a
# few gates come out far too hot and the worst drop is an overestimate.
set_power_activity -input -activity 0.1
report_power -scene slow > $::env(REPORTS_DIR)/3_power.rpt

# IR drop fed over the top straps
# Buffers added by repair_design are joined to the supplies first.
global_connect
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/3_ir_$net.csv
}
