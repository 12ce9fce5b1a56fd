# =============================================================================
# top_pdn.tcl - top power grid with TopMetal2 pins
# =============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps stop at the engines, whose abstracts block that layer,
# while the TopMetal2 straps run over the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Delay-buffer SRAM grid
define_pdn_grid -name buffers -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid buffers -layer Metal5 -width 2.00 -pitch 12.0 -offset 3.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

# Engine grid
# The engines bring their own straps with TopMetal1 pins, so only the vias
# down from the TopMetal2 straps are added.
define_pdn_grid -name engines -macro -cells mspa_engine -grid_over_pg_pins \
  -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}
