# =============================================================================
# block_views.tcl - abstract LEF and one corner's Liberty
# =============================================================================

# The make targets run this once for each corner with CORNERS set to that
# corner alone, because with several corners loaded every view gets the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics of this corner
set corner $::env(CORNERS)
set prefix $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
source [file join [file dirname [info script]] extract.tcl]
if {![file exists ${prefix}_$corner.spef]} {
  write_corner_spefs $prefix
}
read_spef ${prefix}_$corner.spef

# The SDC leaves the clock ports undriven when ::mspa_timing_views is set,
# because write_timing_model counts a clock driver into every arc.
set ::clock_tree_built   1
set ::mspa_timing_views  1
read_sdc $::env(MSPA_SDC_FILE)
set_clock_latency -source 0 [all_clocks]

write_timing_model ${prefix}_$corner.lib
write_abstract_lef -bloat_occupied_layers ${prefix}.lef
