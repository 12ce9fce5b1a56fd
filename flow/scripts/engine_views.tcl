# =============================================================================
# engine_views.tcl - engine LEF and one corner's Liberty
# =============================================================================

# The make target runs this once for each corner with CORNERS set to that
# corner alone, because with several corners loaded every view gets the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The SDC leaves the clock port undriven when ::mspa_timing_views is set,
# because write_timing_model counts a clock driver into every arc.
set ::clock_tree_built   1
set ::mspa_timing_views  1
read_sdc $::env(MSPA_SDC_FILE)
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
