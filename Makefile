# =============================================================================
# Makefile - Cavansite-MSPA flow, checks and sign-off
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3

ENGINE_SDC    ?= constraints/mspa_engine.func.sdc
TOP_SDC       ?= constraints/mspa_top.func.sdc
TOP_SHIFT_SDC ?= constraints/mspa_top.shift.sdc

ENGINE_WORK    = $(CURDIR)/build/engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/ihp-sg13g2/mspa_engine/base
ENGINE_REPORTS = $(ENGINE_WORK)/reports/ihp-sg13g2/mspa_engine/base
ENGINE_STAMPS  = build/engine/stamps
ENGINE_FINAL   = $(ENGINE_WORK)/results/ihp-sg13g2/mspa_engine/eco
ENGINE_FINAL_REPORTS = $(ENGINE_WORK)/reports/ihp-sg13g2/mspa_engine/eco

TOP_WORK    = $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mspa_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/mspa_top/base
TOP_STAMPS  = build/top/stamps
TOP_FINAL   = $(TOP_WORK)/results/ihp-sg13g2/mspa_top/eco
TOP_FINAL_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/mspa_top/eco

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The flow's own steps must run one at a time, whatever -j this make has.
ORFS        = TMPDIR=/tmp $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
ORFS_ENGINE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
              WORK_HOME=$(ENGINE_WORK) SDC_FILE=$(CURDIR)/$(ENGINE_SDC)
ORFS_TOP    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
              WORK_HOME=$(TOP_WORK) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
              ENGINE_RESULTS=$(ENGINE_FINAL)

include flow/eco.mk

# =============================================================================
# Stage inputs
# =============================================================================

# A stage reruns when the digest of its inputs changes, so a checkout or a
# touch alone rebuilds nothing.
RTL_FILES        = $(sort $(wildcard rtl/*.sv))
FLOW_SETTINGS    = flow/common.mk
FLOORPLAN_COMMON = flow/scripts/tracks.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/layer_rc.tcl flow/scripts/design_rules.tcl \
                   flow/scripts/cut_rows.tcl flow/scripts/scan_replace.tcl \
                   flow/scripts/keepouts.tcl flow/scripts/outline.py

# The engine's synthesis reads every RTL file but elaborates only the files
# of its own design list, so only those enter its digest.
ENGINE_RTL_FILES        = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mspa_engine.json"))["files"]))')
ENGINE_SYNTH_INPUTS     = $(ENGINE_RTL_FILES) $(ENGINE_SDC) $(FLOW_SETTINGS) flow/engine/config.mk \
                          flow/scripts/synth_names.tcl
ENGINE_FLOORPLAN_INPUTS = $(FLOORPLAN_COMMON) flow/scripts/engine_macros.tcl \
                          flow/scripts/engine_pins.tcl flow/scripts/engine_pdn.tcl
ENGINE_PLACE_INPUTS     = flow/engine/config.mk flow/scripts/place_repair.tcl \
                          flow/scripts/scan_stitch.tcl
ENGINE_ROUTE_INPUTS     = flow/scripts/block_antennas.tcl flow/scripts/block_diodes.tcl

TOP_SYNTH_INPUTS     = $(RTL_FILES) $(TOP_SDC) $(FLOW_SETTINGS) flow/top/config.mk \
                       flow/scripts/synth_blackboxes.tcl
TOP_FLOORPLAN_INPUTS = $(FLOORPLAN_COMMON) flow/scripts/top_macros.tcl \
                       flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl
TOP_PLACE_INPUTS     = flow/top/config.mk flow/scripts/top_fences.tcl \
                       flow/scripts/place_repair.tcl flow/scripts/top_scan.tcl \
                       flow/scripts/top_global_place.tcl flow/scripts/top_port_buffers.tcl
TOP_CTS_INPUTS       = flow/scripts/sram_clocks.tcl flow/scripts/block_antennas.tcl \
                       flow/scripts/block_diodes.tcl \
                       flow/scripts/top_clock_tree.tcl flow/scripts/top_clock_balance.tcl \
                       flow/scripts/top_post_cts.tcl flow/scripts/lane_trees.tcl \
                       flow/scripts/top_tree_fixes.tcl
TOP_ROUTE_INPUTS     = flow/scripts/top_global_route.tcl flow/scripts/fastroute.tcl \
                       flow/scripts/top_route_repair.tcl flow/scripts/top_reg_clock.tcl \
                       flow/scripts/top_spines.tcl

CTS_INPUTS    = flow/scripts/post_cts.tcl
ECO_INPUTS    = flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/block_diodes.tcl flow/eco.mk
VIEW_INPUTS   = flow/scripts/block_views.tcl flow/scripts/extract.tcl
REPORT_INPUTS = flow/scripts/timing_report.tcl flow/scripts/power_report.tcl \
                flow/scripts/layout_image.tcl

digest = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
         if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

$(ENGINE_STAMPS)/synth.sha: FORCE
	@$(call digest,$@,$(ENGINE_SYNTH_INPUTS))
$(ENGINE_STAMPS)/floorplan.sha: FORCE
	@$(call digest,$@,$(ENGINE_FLOORPLAN_INPUTS))
$(ENGINE_STAMPS)/place.sha: FORCE
	@$(call digest,$@,$(ENGINE_PLACE_INPUTS))
$(ENGINE_STAMPS)/cts.sha: FORCE
	@$(call digest,$@,$(CTS_INPUTS))
$(ENGINE_STAMPS)/route.sha: FORCE
	@$(call digest,$@,$(ENGINE_ROUTE_INPUTS))
$(ENGINE_STAMPS)/report.sha: FORCE
	@$(call digest,$@,$(REPORT_INPUTS))

$(ENGINE_STAMPS)/eco.sha: FORCE
	@$(call digest,$@,$(ECO_INPUTS))

$(ENGINE_STAMPS)/views.sha: FORCE
	@$(call digest,$@,$(VIEW_INPUTS) $(ENGINE_SDC))

$(TOP_STAMPS)/synth.sha: FORCE
	@$(call digest,$@,$(TOP_SYNTH_INPUTS))
$(TOP_STAMPS)/floorplan.sha: FORCE
	@$(call digest,$@,$(TOP_FLOORPLAN_INPUTS))
$(TOP_STAMPS)/place.sha: FORCE
	@$(call digest,$@,$(TOP_PLACE_INPUTS))
$(TOP_STAMPS)/cts.sha: FORCE
	@$(call digest,$@,$(CTS_INPUTS) $(TOP_CTS_INPUTS))
$(TOP_STAMPS)/route.sha: FORCE
	@$(call digest,$@,$(TOP_ROUTE_INPUTS))
$(TOP_STAMPS)/report.sha: FORCE
	@$(call digest,$@,$(REPORT_INPUTS))

$(TOP_STAMPS)/eco.sha: FORCE
	@$(call digest,$@,$(ECO_INPUTS) flow/scripts/top_eco_release.tcl flow/scripts/top_engine_trim.tcl \
	  flow/scripts/top_lane_trim.tcl flow/scripts/top_skew_trim.tcl)

$(TOP_STAMPS)/views.sha: FORCE
	@$(call digest,$@,$(VIEW_INPUTS) $(TOP_SDC) $(TOP_SHIFT_SDC))

# =============================================================================
# Engine partition
# =============================================================================

.PHONY: synth-engine floorplan-engine globalplace-engine place-engine cts-engine \
        route-engine final-engine eco-engine gds-engine abstract-engine

synth-engine: $(ENGINE_RESULTS)/1_synth.odb
floorplan-engine: $(ENGINE_RESULTS)/2_floorplan.odb
globalplace-engine: $(ENGINE_RESULTS)/3_3_place_gp.odb
place-engine: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_REPORTS)/3_timing.rpt
cts-engine: $(ENGINE_RESULTS)/4_cts.odb
route-engine: $(ENGINE_RESULTS)/5_route.odb
final-engine: $(ENGINE_RESULTS)/6_final.odb
eco-engine: $(ENGINE_FINAL)/6_final.odb
gds-engine: $(ENGINE_FINAL)/6_final.gds $(ENGINE_FINAL_REPORTS)/6_final.png
abstract-engine: $(ENGINE_FINAL)/mspa_engine.lef

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_STAMPS)/synth.sha
	$(ORFS_ENGINE) do-yosys-canonicalize do-yosys do-1_synth

# The outline follows the synthesis area report.
$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_STAMPS)/floorplan.sha $(ENGINE_RESULTS)/1_synth.odb
	$(PYTHON) flow/scripts/outline.py engine \
	  --stat $(ENGINE_REPORTS)/synth_stat.txt --liberty $(SLOW_LIB) \
	  --table-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --out-dir $(ENGINE_WORK)/floorplan
	$(ORFS_ENGINE) do-floorplan

$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_STAMPS)/place.sha $(ENGINE_RESULTS)/2_floorplan.odb
	$(ORFS_ENGINE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(ORFS_ENGINE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(ENGINE_REPORTS)/3_timing.rpt: $(ENGINE_STAMPS)/report.sha $(ENGINE_RESULTS)/3_place.odb
	$(ORFS_ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl RUN_LOG_NAME_STEM=3_timing
	$(ORFS_ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/power_report.tcl RUN_LOG_NAME_STEM=3_power
	$(ORFS_ENGINE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_image
	convert $(ENGINE_REPORTS)/3_place_full.png -resize 800x -colors 32 $(ENGINE_REPORTS)/3_place.png

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_STAMPS)/cts.sha $(ENGINE_RESULTS)/3_place.odb
	$(ORFS_ENGINE) do-cts

# Global route, antenna repair, detailed route and fill cells
$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAMPS)/route.sha
	$(ORFS_ENGINE) do-route

# 6_final.odb, .def, .v and .spef
$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb
	$(ORFS_ENGINE) do-finish

# Repair on the routed database, written as the variant eco
$(ENGINE_FINAL)/6_final.odb: $(ENGINE_STAMPS)/eco.sha $(ENGINE_RESULTS)/6_final.odb
	mkdir -p $(ENGINE_FINAL)
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_FINAL)/eco_input.odb
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_FINAL)/eco_input.sdc
	$(ORFS_ENGINE) FLOW_VARIANT=eco $(ECO_SETTINGS) MSPA_ECO_DIR=$(ENGINE_WORK)/eco \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(ENGINE_FINAL)/6_1_fill.sdc $(ENGINE_FINAL)/6_final.sdc
	$(ORFS_ENGINE) FLOW_VARIANT=eco do-6_report

$(ENGINE_FINAL)/6_final.gds: $(ENGINE_FINAL)/6_final.odb
	$(ORFS_ENGINE) FLOW_VARIANT=eco do-gds

$(ENGINE_FINAL_REPORTS)/6_final.png: $(ENGINE_FINAL)/6_final.odb
	$(ORFS_ENGINE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_image MSPA_IMAGE_STAGE=6_final
	convert $(ENGINE_FINAL_REPORTS)/6_final_full.png -resize 800x -colors 32 $@

# Each corner's timing view is written in a session of its own, because a
# session with several corners gives every view the slow clock-to-output.
$(ENGINE_FINAL)/mspa_engine.lef: $(ENGINE_STAMPS)/views.sha $(ENGINE_FINAL)/6_final.odb
	rm -f $(ENGINE_FINAL)/mspa_engine_*.spef
	for corner in slow typ fast; do \
	  $(ORFS_ENGINE) FLOW_VARIANT=eco CORNERS=$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done

# =============================================================================
# Top level
# =============================================================================

.PHONY: synth-top floorplan-top globalplace-top place-top cts-top route-top final-top eco-top \
        gds-top abstract-top handoff handoff-check

synth-top: $(TOP_RESULTS)/1_2_yosys.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
globalplace-top: $(TOP_RESULTS)/3_3_place_gp.odb
place-top: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/3_timing.rpt
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.odb
eco-top: $(TOP_FINAL)/6_final.odb
gds-top: $(TOP_FINAL)/6_final.gds $(TOP_FINAL_REPORTS)/6_final.png
abstract-top: $(TOP_FINAL)/mspa_top.lef

# The engine is a black box here, so the netlist needs no engine view.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(ENGINE_FINAL)/mspa_engine.lef
	$(ORFS_TOP) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(TOP_RESULTS)/1_synth.odb
	$(PYTHON) flow/scripts/outline.py top \
	  --engine-lef $(ENGINE_FINAL)/mspa_engine.lef \
	  --sram-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --stat $(TOP_REPORTS)/synth_stat.txt --liberty $(SLOW_LIB) \
	  --out-dir $(TOP_WORK)/floorplan
	$(ORFS_TOP) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_REPORTS)/3_timing.rpt: $(TOP_STAMPS)/report.sha $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl RUN_LOG_NAME_STEM=3_timing
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/power_report.tcl RUN_LOG_NAME_STEM=3_power
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_image
	convert $(TOP_REPORTS)/3_place_full.png -resize 800x -colors 32 $(TOP_REPORTS)/3_place.png

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP) do-route

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) do-finish

$(TOP_FINAL)/6_final.odb: $(TOP_STAMPS)/eco.sha $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/eco_input.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/eco_input.sdc
	MSPA_ECO_INPUT=$(TOP_FINAL)/eco_input.odb openroad -no_init -exit -threads 1 \
	  flow/scripts/top_eco_release.tcl
	$(ORFS_TOP) FLOW_VARIANT=eco $(ECO_SETTINGS) MSPA_ECO_DIR=$(TOP_WORK)/eco \
	  MSPA_ECO_ENGINE_TRIM=1 \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report

# The engine GDS is merged into the top's.
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(ENGINE_FINAL)/6_final.gds
	$(ORFS_TOP) FLOW_VARIANT=eco do-gds

$(TOP_FINAL_REPORTS)/6_final.png: $(TOP_FINAL)/6_final.odb
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_image MSPA_IMAGE_STAGE=6_final
	convert $(TOP_FINAL_REPORTS)/6_final_full.png -resize 800x -colors 32 $@

# The top has a second set of timing views for scan shift, written first
# from the shift SDC, because every session writes mspa_top_CORNER.lib and
# the LEF anew. Its library is renamed so that the two sets can be told apart.
$(TOP_FINAL)/mspa_top.lef: $(TOP_STAMPS)/views.sha $(TOP_FINAL)/6_final.odb
	rm -f $(TOP_FINAL)/mspa_top_*.spef
	for corner in slow typ fast; do \
	  $(ORFS_TOP) FLOW_VARIANT=eco CORNERS=$$corner MSPA_SDC_FILE=$(CURDIR)/$(TOP_SHIFT_SDC) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=6_views_shift_$$corner || exit 1; \
	  sed 's/^library (mspa_top) {/library (mspa_top_shift) {/' $(TOP_FINAL)/mspa_top_$$corner.lib \
	    > $(TOP_FINAL)/mspa_top_$${corner}_shift.lib || exit 1; \
	  $(ORFS_TOP) FLOW_VARIANT=eco CORNERS=$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF = build/handoff
HANDOFF_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
HANDOFF_SDC_WORK   = $(TOP_WORK)/handoff_sdc
HANDOFF_COMMIT     = $(shell git describe --always --dirty --abbrev=7)

# Each mode's SDC is written at each corner as sign-off reads it, one
# session for each, because the port references are chosen at each corner.
handoff: $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/mspa_top.lef $(ENGINE_FINAL)/mspa_engine.lef
	mkdir -p $(HANDOFF)
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/mspa_top.gds
	MSPA_HANDOFF_DB=$(TOP_FINAL)/6_final.odb MSPA_HANDOFF_NETLIST=$(HANDOFF)/mspa_top.v \
	  FILL_CELLS="$(HANDOFF_FILL_CELLS)" openroad -no_init -exit -threads 1 flow/scripts/handoff_netlist.tcl
	MSPA_HANDOFF_DB=$(ENGINE_FINAL)/6_final.odb MSPA_HANDOFF_NETLIST=$(HANDOFF)/mspa_engine.v \
	  FILL_CELLS="$(HANDOFF_FILL_CELLS)" openroad -no_init -exit -threads 1 flow/scripts/handoff_netlist.tcl
	cp $(TOP_FINAL)/mspa_top.lef $(HANDOFF)/
	for corner in slow typ fast; do \
	  cp $(TOP_FINAL)/mspa_top_$$corner.lib $(TOP_FINAL)/mspa_top_$${corner}_shift.lib \
	    $(TOP_FINAL)/mspa_top_$$corner.spef $(HANDOFF)/ && \
	  cp $(ENGINE_FINAL)/mspa_engine_$$corner.spef $(HANDOFF)/ || exit 1; \
	done
	rm -f $(HANDOFF)/mspa_top*.sdc
	for entry in func:$(TOP_SDC) shift:$(TOP_SHIFT_SDC); do \
	  for corner in slow typ fast; do \
	    MSPA_HANDOFF_MODE=$${entry%%:*} MSPA_HANDOFF_SOURCE_SDC=$${entry#*:} MSPA_HANDOFF_CORNER=$$corner \
	    MSPA_HANDOFF_DB=$(TOP_FINAL)/6_final.odb MSPA_HANDOFF_SPEF=$(HANDOFF)/mspa_top_$$corner.spef \
	    MSPA_HANDOFF_SDC=$(HANDOFF)/mspa_top_$$corner.$${entry%%:*}.sdc \
	    MSPA_HANDOFF_FIGURES=$(HANDOFF_SDC_WORK)/$${entry%%:*}_$$corner.figures \
	    MSPA_PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MSPA_ENGINE_VIEWS=$(ENGINE_FINAL) \
	    MSPA_HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	      openroad -no_init -exit -threads 1 scripts/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF)

# Each view is opened in the tool that reads it, and the Liberty is compared
# with flat timing of both netlists. The views are read as they stand and
# never rebuilt here.
handoff-check:
	$(PYTHON) scripts/handoff_check.py --views $(HANDOFF) --threads 4 \
	  --views-sdc $(TOP_SDC) --sdc-figures $(HANDOFF_SDC_WORK)

# The generated tables of doc/integration.rst, from the views, their check
# reports and the sign-off reports. The top's release report is read when
# the release run wrote one.
INTEGRATION_TABLES = doc/integration_tables.rst
TOP_RELEASE_REPORT = build/signoff_release/mspa_top/report.json
TOP_REPORT         = build/signoff/mspa_top/report.json
ENGINE_REPORT      = build/signoff/mspa_engine/report.json
FLAT_TIMING_LOG    = build/own/logs/flat_timing.log

.PHONY: integration-tables
integration-tables:
	@if [ -z "$(RUN)" ]; then echo "integration-tables: name the run, as in RUN=MS8"; exit 1; fi
	@if [ -f $(TOP_RELEASE_REPORT) ]; then report=$(TOP_RELEASE_REPORT); \
	else report=$(TOP_REPORT); fi; \
	echo "integration-tables: run $(RUN), top report $$report, engine report $(ENGINE_REPORT)"; \
	$(PYTHON) scripts/integration_tables.py --handoff $(HANDOFF) --report $$report \
	  --engine-report $(ENGINE_REPORT) --flat-timing $(FLAT_TIMING_LOG) \
	  --views-sdc $(TOP_SDC) --run $(RUN) --out $(INTEGRATION_TABLES)

# =============================================================================
# Engine size against ANTENNA_PATHS
# =============================================================================

# Each value is synthesized from a private copy of the package, and the
# committed package is left as it is.
ANTENNA_PATHS_VALUES = 1 2 4
ANTENNA_PATHS_DIR    = build/engine/antenna_paths

.PHONY: antenna-paths
antenna-paths: $(foreach paths,$(ANTENNA_PATHS_VALUES),$(ANTENNA_PATHS_DIR)/$(paths)/outline.json)
	@for paths in $(ANTENNA_PATHS_VALUES); do \
	  printf 'ANTENNA_PATHS %s: ' $$paths; \
	  $(PYTHON) -c 'import json,sys; v=json.load(open(sys.argv[1])); print(v["cells"], "cells,", v["abc_buffers"], "ABC buffers,", v["cell_area_um2"], "um2")' \
	    $(ANTENNA_PATHS_DIR)/$$paths/outline.json; \
	done

$(ANTENNA_PATHS_DIR)/%/outline.json: $(ENGINE_STAMPS)/synth.sha
	mkdir -p $(dir $@)
	sed -E 's/(ANTENNA_PATHS *= *)[0-9]+/\1$*/' rtl/mspa_pkg.sv > $(dir $@)mspa_pkg.sv
	$(ORFS_ENGINE) FLOW_VARIANT=paths$* PACKAGE_FILE=$(CURDIR)/$(dir $@)mspa_pkg.sv \
	  do-yosys-canonicalize do-yosys
	$(PYTHON) flow/scripts/outline.py engine \
	  --stat $(ENGINE_WORK)/reports/ihp-sg13g2/mspa_engine/paths$*/synth_stat.txt \
	  --liberty $(SLOW_LIB) \
	  --table-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --out-dir $(dir $@)

# =============================================================================
# Checks
# =============================================================================

.PHONY: cases check-floorplan ci signoff

cases:
	$(PYTHON) model/gen_cases.py

check-floorplan: $(ENGINE_RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py --engine $(ENGINE_RESULTS)/3_3_place_gp.odb

# Every step prints one CI PASS or CI FAIL line, and the target fails at the
# end if any step failed.
ci:
	@status=0; \
	step() { name=$$1; shift; \
	  if "$$@"; then echo "CI PASS $$name"; else echo "CI FAIL $$name"; status=1; fi; }; \
	step lock signoff lock; \
	step model $(PYTHON) -m pytest -q model; \
	step bench signoff run signoff/mspa_top.toml --only lock,design,bench,coverage,mutants; \
	step engine-place $(MAKE) --no-print-directory globalplace-engine; \
	step engine-early signoff run signoff/mspa_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb; \
	step top-synth $(MAKE) --no-print-directory synth-top; \
	step top-early signoff run signoff/mspa_top.toml --early $(TOP_RESULTS)/1_2_yosys.v; \
	step floorplan $(PYTHON) scripts/check_floorplan.py --engine $(ENGINE_RESULTS)/3_3_place_gp.odb; \
	exit $$status

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: own-checks

own-checks:
	@if [ ! -f scripts/own_checks.sh ]; then \
	  echo "own-checks: scripts/own_checks.sh does not exist"; exit 1; \
	fi
	bash scripts/own_checks.sh

# Both levels are built to GDS and the hand-off views from this checkout,
# each with its repair on the routed database. The engine's sign-off runs
# beside the top's build, since the top reads only the engine's views.
# Every verdict is printed, and the target fails at the end if any check
# failed.
SIGNOFF_JOBS ?= 4

.PHONY: signoff-engine stage-times
# With RELEASE=1 each level's sign-off writes runs/signoff.csv (--record),
# and a second run applies the release bars in a folder of its own. Sign-off
# refuses both in one run, because the release compares with the record.
# RECORD=1 writes the record without the release runs.
RELEASE ?=
RECORD  ?=
RELEASE_OUT = build/signoff_release

signoff-engine: gds-engine abstract-engine
	signoff run signoff/mspa_engine.toml -j $(SIGNOFF_JOBS) $(if $(RELEASE)$(RECORD),--record) \
	  > build/engine/signoff.log 2>&1; \
	echo $$? > build/engine/signoff.status; tail -n 60 build/engine/signoff.log
	@if [ -n "$(RELEASE)" ]; then \
	  signoff run signoff/mspa_engine.toml --release -j $(SIGNOFF_JOBS) \
	    --out $(RELEASE_OUT)/mspa_engine > build/engine/release.log 2>&1; \
	  echo $$? > build/engine/release.status; tail -n 5 build/engine/release.log; \
	fi

# A failed build stops the target, and a failed check only marks it.
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-engine gds-top handoff
	@status=$$(cat build/engine/signoff.status); \
	$(PYTHON) scripts/check_floorplan.py --legalized --engine $(ENGINE_RESULTS)/3_place.odb \
	  --top $(TOP_RESULTS)/3_place.odb || status=1; \
	signoff run signoff/mspa_top.toml -j $(SIGNOFF_JOBS) $(if $(RELEASE)$(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ -n "$(RELEASE)" ]; then \
	  signoff run signoff/mspa_top.toml --release -j $(SIGNOFF_JOBS) \
	    --out $(RELEASE_OUT)/mspa_top > build/top/release.log 2>&1; \
	  echo $$? > build/top/release.status; \
	  for level in engine top; do \
	    echo "release run of $$level: exit $$(cat build/$$level/release.status)"; \
	    tail -n 5 build/$$level/release.log; \
	  done; \
	fi; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

# Elapsed time and peak memory of every flow step, from the flow's logs
stage-times:
	$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py --logDir $(ENGINE_WORK)/logs/ihp-sg13g2/mspa_engine/base
	$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py --logDir $(ENGINE_WORK)/logs/ihp-sg13g2/mspa_engine/eco
	$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py --logDir $(TOP_WORK)/logs/ihp-sg13g2/mspa_top/base
	$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py --logDir $(TOP_WORK)/logs/ihp-sg13g2/mspa_top/eco
