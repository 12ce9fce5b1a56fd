# =============================================================================
# power_report.tcl - placed power and static IR drop estimate
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Power with a flat input activity
# Without a workload every input toggles in 20% of the cycles, so the figures
# are an estimate until the testbench activity is read.
set_power_activity -input -activity 0.2
report_power -scene slow > $::env(REPORTS_DIR)/3_power.rpt

# IR drop over the whole top supply layer
# Buffers added by repair_design are joined to the supplies first.
global_connect
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/3_ir_$net.csv
}
