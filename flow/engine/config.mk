# =============================================================================
# config.mk - ORFS settings of the beam engine partition
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = mspa_engine
export DESIGN_NICKNAME = mspa_engine

export SDC_FILE ?= $(PROJECT_DIR)/constraints/mspa_engine.func.sdc

# =============================================================================
# Synthesis
# =============================================================================

# Registers keep their RTL names and places, so that sign-off rtl can pair
# them. Without -nordff the memory passes merge registers into the read
# ports of the rotator's sine tables, which leaves registers on the table
# outputs (diff_ab, sum_ab) that the RTL lacks.
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth_names.tcl
export SYNTH_ARGS   = -nordff

# =============================================================================
# Model table
# =============================================================================

TABLE_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(TABLE_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
SYNTH_MACRO_LIBS            = $(ADDITIONAL_SLOW_LIBS)

# =============================================================================
# Floorplan
# =============================================================================

# outline.mk holds DIE_AREA and CORE_AREA, written by outline.py from the
# synthesis area report.
OUTLINE_FILE ?= $(WORK_HOME)/floorplan/outline.mk
-include $(OUTLINE_FILE)

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/engine_macros.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/scripts/engine_pins.tcl
export PDN_TCL              = $(FLOW_DIR)/scripts/engine_pdn.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/keepouts.tcl

export MACRO_PLACE_HALO = 10 10

export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY   = 0.62
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# =============================================================================
# Clock tree
# =============================================================================

# Clock nets run on Metal4 and Metal5, where a sg13g2_buf_16 drives 400 um
# with a few ps of wire delay, so straight runs get a repeater every 400 um.
# Branch points still get a buffer within 100 um, because without one a
# single buffer drove up to 32 sinks (run E7). The clock gates are clustered
# in eights within 200 um, as they sit beside their registers, and leaves
# drive at most 8 flops within 50 um, which a sg13g2_buf_8 does. On MS3's
# placed engine with the clock pin moved, the latest sink read 2.49 to
# 2.56 ns at the placement estimate, against 2.57 to 2.74 ns with MS3's
# settings, which is within the spread of repeated runs.
# Without a buffer list the tree builder chose sg13g2_buf_16 for 2,106 of
# 2,591 tree cells (run MS9, 106,968 um2), where a sg13g2_buf_8 drives a
# leaf of eight flops or a 400 um run as well. With the list below, run K2
# built 2,595 cells of 78,322 um2 on MS9's placement and routed at 53.5%
# (derived) against MS9's 55.1% (record Engine clock tree, section 5).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
                  -sink_clustering_buffer sg13g2_buf_8 \
                  -distance_between_buffers 400 \
                  -branching_point_buffers_distance 100 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 200

# =============================================================================
# Routing
# =============================================================================

# A diode beside each gate on a port net and at each SRAM input, ahead of
# global routing (block_diodes.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/block_antennas.tcl
