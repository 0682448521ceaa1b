# ============================================================================
# block.mk
# Segment fitter top level stages and targets
# ============================================================================

TOP_DESIGN       ?= design.json
TOP_BUILD        ?= build/segment_fitter
TOP_CONFIG       := signoff/segment_fitter.toml
TOP_NAME         := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(TOP_DESIGN))
TOP_RTL          := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_SDC          := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["flow"]["sdc"]))' $(TOP_DESIGN))
TOP_SETUP        := flow/lib/kit.tcl flow/segment_fitter/setup.tcl flow/segment_fitter/views.tcl $(KIT_VIEWS)

# The tile comes in through the abstract and timing views that tile-views
# writes, read here as they are, so that no top target remakes the tile. A
# stand-in set can be made from any placed tile database (top-stand-in-views)
# and chosen with TILE_VIEWS.
TILE_VIEWS       ?= $(TILE_BUILD)
TILE_VIEW_FILES  := $(TILE_VIEWS)/fitter_tile.lef $(foreach corner,slow fast typ,$(TILE_VIEWS)/fitter_tile_$(corner).lib)
STAND_IN_SOURCE  ?= $(TILE_BUILD)/3_1_gplace.odb
STAND_IN_VIEWS   := $(TOP_BUILD)/tile_views
STAND_IN_FILES   := $(STAND_IN_VIEWS)/fitter_tile.lef $(foreach corner,slow fast typ,$(STAND_IN_VIEWS)/fitter_tile_$(corner).lib)

TOP_ENV          := BLOCK=segment_fitter BLOCK_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
                    FLOW_SDC="$(TOP_SDC)"

# OpenROAD runs of the top use the project's eight threads, as the tile's
# do; top-route-34 was routed at that count.

.PHONY: top-synth top-stand-in-views top-floorplan top-gplace top-place top-check top-cuts top-early top-early-synth top-design top-picture ci

top-synth:      $(TOP_BUILD)/1_synth.v
top-stand-in-views: $(STAND_IN_FILES)
top-floorplan:  $(TOP_BUILD)/2_2_pdn.odb
top-gplace:     $(TOP_BUILD)/3_1_gplace.odb
top-place:      $(TOP_BUILD)/3_2_place.odb

# ---- Synthesis -------------------------------------------------------------
$(TOP_BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$(TOP_DESIGN) $(TOP_RTL) flow/segment_fitter/synth.tcl $(TOP_SETUP))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) DESIGN_TOP="$(TOP_NAME)" DESIGN_FILES="$(TOP_RTL)" \
	  $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/segment_fitter/synth.tcl
	@cat $(TOP_BUILD)/reports/synth_cells.rpt

# ---- Stand-in tile views ---------------------------------------------------
# The slow session places the tile if needed and leaves that database for the
# other corners, each in a session of its own. A placed source is read as is.
$(STAND_IN_VIEWS)/views.stamp: FORCE | $(STAND_IN_SOURCE)
	$(call content_stamp,$(STAND_IN_SOURCE) flow/segment_fitter/tile_views.tcl flow/lib/kit.tcl)

$(STAND_IN_FILES) &: $(STAND_IN_VIEWS)/views.stamp
	@mkdir -p $(TOP_BUILD)/logs
	rm -f $(STAND_IN_VIEWS)/fitter_tile.placed.odb
	CORNER=slow TILE_ODB=$(STAND_IN_SOURCE) TILE_VIEWS=$(STAND_IN_VIEWS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/segment_fitter/tile_views.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/tile_views_slow.log
	source=$(STAND_IN_SOURCE); \
	if [ -f $(STAND_IN_VIEWS)/fitter_tile.placed.odb ]; then source=$(STAND_IN_VIEWS)/fitter_tile.placed.odb; fi; \
	for corner in fast typ; do \
	  CORNER=$$corner TILE_ODB=$$source TILE_VIEWS=$(STAND_IN_VIEWS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/segment_fitter/tile_views.tcl \
	    2>&1 | tee $(TOP_BUILD)/logs/tile_views_$$corner.log; \
	done

# ---- Floorplan, grid and placement -----------------------------------------
TOP_STAGE_INPUTS := $(TOP_SETUP) $(TILE_VIEW_FILES)
TOP_SCAN_INPUTS  := flow/segment_fitter/scan.tcl flow/lib/place.tcl flow/lib/cts.tcl
TOP_ROUTE_INPUTS := $(TOP_STAGE_INPUTS) $(TOP_SDC) $(TOP_SCAN_INPUTS) flow/segment_fitter/report.tcl \
                    flow/lib/route.tcl flow/lib/pdn.tcl

$(eval $(call openroad_stage,$(TOP_BUILD),2_1_floorplan,flow/segment_fitter/floorplan.tcl,$(TOP_BUILD)/1_synth.v,$(TOP_STAGE_INPUTS) flow/lib/floorplan.tcl flow/pin_order.csv,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),2_2_pdn,flow/segment_fitter/pdn.tcl,$(TOP_BUILD)/2_1_floorplan.odb,$(TOP_STAGE_INPUTS),$(TOP_ENV)))

# When the resizer inside timing-driven placement stops with RSZ-2008, global
# placement is run again, timing-driven, with every pin named in those stops
# left to the later repair, up to three times, and then without timing
# weights.
TOP_GPLACE  = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/segment_fitter/gplace.tcl
TOP_GPLACE_RETRY = keep=""; \
	  for attempt in 1 2 3; do \
	    grep -q RSZ-2008 $(TOP_BUILD)/logs/3_1_gplace.log || exit 1; \
	    keep=$$(sed -n 's/.*RSZ-2008\] buffering pin \([^:]*\):.*/\1/p' $(TOP_BUILD)/logs/3_1_gplace.log | sort -u | tr '\n' ' '); \
	    echo "global placement again, timing-driven, leaving the nets of: $$keep" | tee -a $(TOP_BUILD)/logs/3_1_gplace.log; \
	    if $(TOP_ENV) GPLACE_KEEP_PINS="$$keep" $(TOP_GPLACE) 2>&1 | tee -a $(TOP_BUILD)/logs/3_1_gplace.log; then exit 0; fi; \
	  done; \
	  grep -q RSZ-2008 $(TOP_BUILD)/logs/3_1_gplace.log && \
	    $(TOP_ENV) PLACE_WITHOUT_TIMING=1 $(TOP_GPLACE) 2>&1 | tee -a $(TOP_BUILD)/logs/3_1_gplace.log

$(TOP_BUILD)/3_1_gplace.stamp: FORCE | $(TOP_BUILD)/2_2_pdn.odb
	$(call content_stamp,flow/segment_fitter/gplace.tcl $(TOP_BUILD)/2_2_pdn.odb $(TOP_STAGE_INPUTS) $(TOP_SDC) $(TOP_SCAN_INPUTS))

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/3_1_gplace.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(call timed,$(TOP_BUILD),3_1_gplace,$(TOP_ENV) $(TOP_GPLACE) 2>&1 | tee $(TOP_BUILD)/logs/3_1_gplace.log || \
	  ( $(TOP_GPLACE_RETRY) ))
$(eval $(call openroad_stage,$(TOP_BUILD),3_2_place,flow/segment_fitter/place.tcl,$(TOP_BUILD)/3_1_gplace.odb,$(TOP_STAGE_INPUTS) $(TOP_SDC),$(TOP_ENV)))

# ---- Clock trees, routing and layout ---------------------------------------
SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_GDS_INPUTS   := $(TILE_GDS_INPUTS) $(TILE_VIEWS)/fitter_tile.gds \
                    $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

.PHONY: top-cts top-groute top-droute top-eco top-final top-gds

top-cts:    $(TOP_BUILD)/4_cts.odb
top-groute: $(TOP_BUILD)/5_1_groute.odb
top-droute: $(TOP_BUILD)/5_2_droute.odb
top-eco:    $(TOP_BUILD)/5_3_eco.odb
top-final:  $(TOP_BUILD)/6_final.odb
top-gds:    $(TOP_BUILD)/6_final.gds

# Sourced by the tree and ECO stages alone.
TOP_CAPTURE_DELAY := flow/segment_fitter/capture_delay.tcl

# Sourced by the global routing stages alone.
TOP_CHANNEL       := flow/segment_fitter/channel.tcl

$(eval $(call openroad_stage,$(TOP_BUILD),4_cts,flow/segment_fitter/cts.tcl,$(TOP_BUILD)/3_2_place.odb,$(TOP_ROUTE_INPUTS) $(TOP_CAPTURE_DELAY) flow/lib/eco.tcl,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),5_1_route,flow/segment_fitter/groute.tcl,$(TOP_BUILD)/4_cts.odb,$(TOP_ROUTE_INPUTS) $(TOP_CHANNEL),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),5_1_groute,flow/segment_fitter/grepair.tcl,$(TOP_BUILD)/5_1_route.odb,$(TOP_ROUTE_INPUTS) flow/lib/eco.tcl $(TOP_CHANNEL),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),5_2_droute,flow/segment_fitter/droute.tcl,$(TOP_BUILD)/5_1_groute.odb,$(TOP_ROUTE_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),5_3_eco,flow/segment_fitter/eco.tcl,$(TOP_BUILD)/5_2_droute.odb,$(TOP_ROUTE_INPUTS) flow/lib/eco.tcl $(TOP_CAPTURE_DELAY),$(TOP_ENV)))
# The layout is finished from the ECO stage, or from the detailed route with
# TOP_ROUTED_STAGE=5_2_droute.
TOP_ROUTED_STAGE ?= 5_3_eco
$(eval $(call openroad_stage,$(TOP_BUILD),6_final,flow/segment_fitter/final.tcl,$(TOP_BUILD)/$(TOP_ROUTED_STAGE).odb,$(TOP_ROUTE_INPUTS),$(TOP_ENV) ROUTED_STAGE=$(TOP_ROUTED_STAGE)))

# KLayout reads the LEF paths of a DEF from the DEF's folder, so the tile's
# abstract is named by its absolute path. With the relative build/fitter_tile
# of a clean checkout, the stream of top-route-37 warned "Macro not found in
# LEF file: fitter_tile - creating dummy macro", which was harmless only
# while every tile stood in R0. The cluster's tiles stand mirrored, and the
# streams of top-route-57 and 62 passed DRC and LVS with them.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_GDS_INPUTS)
	$(call timed,$(TOP_BUILD),6_gds,klayout -zz -rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd map_file=$(KIT_DIR)/sg13g2.map \
	  -rd lef_files="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(abspath $(TILE_VIEWS))/fitter_tile.lef" \
	  -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd gds_files="$(KIT_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(TILE_VIEWS)/fitter_tile.gds" \
	  -rd allow_empty='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  -rd top=$(TOP_NAME) -rd out_file=$(TOP_BUILD)/6_final.part.gds -r flow/lib/gds.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log)
	mv $(TOP_BUILD)/6_final.part.gds $@

# ---- Checks ----------------------------------------------------------------
top-check: $(TOP_BUILD)/2_1_floorplan.odb
	$(TOP_ENV) CHECK_ODB=$< $(OPENROAD) -no_init -no_splash -exit -threads 4 \
	  flow/segment_fitter/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan.log

# Nets across the column's cuts against the vertical tracks there, and the
# use of the column's rows, on the placed top.
top-cuts: $(TOP_BUILD)/3_2_place.odb
	CUTS_ODB=$< CUTS_REPORT=$(TOP_BUILD)/reports/column_cuts.rpt $(OPENROAD) -no_init -no_splash -exit \
	  -threads 4 scripts/column_cuts.tcl 2>&1 | tee $(TOP_BUILD)/logs/column_cuts.log

top-design:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench --out $(TOP_BUILD)/signoff-design

top-early: $(TOP_BUILD)/3_2_place.odb
	$(SIGNOFF) run $(TOP_CONFIG) -j 4 -D tile_views=$(TILE_VIEWS) --early $< --out $(TOP_BUILD)/signoff-early

top-early-synth: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run $(TOP_CONFIG) -j 4 -D tile_views=$(TILE_VIEWS) --early $< --out $(TOP_BUILD)/signoff-early-synth

# ---- Picture ---------------------------------------------------------------
top-picture: $(TOP_BUILD)/top_place.png

$(TOP_BUILD)/top_place.png: $(TOP_BUILD)/3_2_place.odb flow/segment_fitter/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/segment_fitter/picture.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/picture.log

# ---- Continuous integration ------------------------------------------------
# Every step runs even when another fails, and a step whose inputs failed is
# reported as not run, which fails CI too. Steps write their logs to
# build/ci/logs and a line each to build/ci/steps.rpt. The tile stops at
# global placement, and the top reads stand-in views made from that tile.
CI_BUILD := build/ci
CI_VIEWS := $(STAND_IN_VIEWS)
CI_TILE  := $(TILE_ENV) CHECK_STAGE=3_1_gplace
CI_BENCH := lock,design,bench
CI_STEPS := tile-bench top-bench tile-mutants top-mutants tile-coverage top-coverage model hit-path \
            tile-gplace tile-check tile-floorplan tile-early \
            top-synth top-views top-floorplan top-early

# Runs $(2) as step $(1), logs it and records its verdict and wall time.
define ci_step
	@mkdir -p $(CI_BUILD)/logs
	@echo "ci: $(1) started $$(date -u +%TZ)"
	@start=$$(date +%s); \
	  if ( $(2) ) > $(CI_BUILD)/logs/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-16s %-8s %5d s\n' $(1) $$verdict $$(( $$(date +%s) - start )) >> $(CI_BUILD)/steps.rpt; \
	  echo "ci: $(1) $$verdict $$(date -u +%TZ)"; \
	  if [ $$verdict = FAIL ]; then tail -n 40 $(CI_BUILD)/logs/$(1).log; exit 1; fi
endef

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j 3 $(addprefix ci-,$(CI_STEPS)) || status=1; \
	  for step in $(CI_STEPS); do \
	    grep -q "^$$step " $(CI_BUILD)/steps.rpt || printf '%-16s %-8s\n' $$step "NOT RUN" >> $(CI_BUILD)/steps.rpt; \
	  done; \
	  grep -q -v ' PASS ' $(CI_BUILD)/steps.rpt && status=1; \
	  printf '%-16s %-8s %5d s\n' total $$( [ $$status = 0 ] && echo PASS || echo FAIL ) $$(( $$(date +%s) - start )) >> $(CI_BUILD)/steps.rpt; \
	  echo; cat $(CI_BUILD)/steps.rpt; exit $$status

# ---- Benches, mutants and model --------------------------------------------
ci-tile-bench:
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TILE_CONFIG) --only $(CI_BENCH) --out $(CI_BUILD)/tile-bench)

ci-top-bench:
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TOP_CONFIG) --only $(CI_BENCH) --out $(CI_BUILD)/top-bench)

ci-tile-mutants:
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TILE_CONFIG) --only mutants -j 4 --out build/signoff-tile-mutants)

ci-top-mutants:
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TOP_CONFIG) --only mutants -j 4 --out build/signoff-top-mutants)

ci-tile-coverage:
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TILE_CONFIG) --only coverage --out $(CI_BUILD)/tile-coverage)

ci-top-coverage:
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TOP_CONFIG) --only coverage --out $(CI_BUILD)/top-coverage)

ci-model:
	$(call ci_step,$(@:ci-%=%),$(PYTHON) -m unittest discover model)

ci-hit-path:
	$(call ci_step,$(@:ci-%=%),HIT_PATH_BUILD=$(abspath $(CI_BUILD))/hit-path tests/hit_path/run.sh)

# ---- Tile through global placement -----------------------------------------
ci-tile-gplace:
	$(call ci_step,$(@:ci-%=%),$(MAKE) --no-print-directory tile-gplace THREADS=4)

ci-tile-check: ci-tile-gplace
	$(call ci_step,$(@:ci-%=%),$(CI_TILE) $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/fitter_tile/check.tcl)

ci-tile-floorplan: ci-tile-gplace
	$(call ci_step,$(@:ci-%=%),$(CI_TILE) CHECK_BLOCK=fitter_tile $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl)

ci-tile-early: ci-tile-gplace
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TILE_CONFIG) -j 4 --early $(TILE_BUILD)/3_1_gplace.odb --out $(CI_BUILD)/tile-early)

# ---- Top on stand-in tile views --------------------------------------------
ci-top-synth:
	$(call ci_step,$(@:ci-%=%),$(MAKE) --no-print-directory top-synth)

ci-top-views: ci-tile-gplace
	$(call ci_step,$(@:ci-%=%),$(MAKE) --no-print-directory top-stand-in-views STAND_IN_SOURCE=$(TILE_BUILD)/3_1_gplace.odb)

ci-top-floorplan: ci-top-synth ci-top-views
	$(call ci_step,$(@:ci-%=%),$(MAKE) --no-print-directory top-check TILE_VIEWS=$(CI_VIEWS))

ci-top-early: ci-top-synth ci-top-views
	$(call ci_step,$(@:ci-%=%),$(SIGNOFF) run $(TOP_CONFIG) -j 4 -D tile_views=$(CI_VIEWS) --early $(TOP_BUILD)/1_synth.v --out $(CI_BUILD)/top-early)

# ---- Hand-off --------------------------------------------------------------
# Abstract, timing models one corner per session, netlist, parasitics and
# constraints of the routed top, beside its layout.
.PHONY: top-handoff
top-handoff: $(TOP_BUILD)/6_final.gds
	for view in lef files slow typ fast; do \
	  $(TOP_ENV) VIEW=$$view $(OPENROAD) -no_init -no_splash -exit -threads 4 \
	    flow/segment_fitter/handoff.tcl 2>&1 | tee $(TOP_BUILD)/logs/handoff_$$view.log; \
	done
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/handoff/$(TOP_NAME).gds

# ---- Picture of the routed top ---------------------------------------------
.PHONY: top-route-picture
top-route-picture: $(TOP_BUILD)/top_route.png

$(TOP_BUILD)/top_route.png: $(TOP_BUILD)/6_final.odb flow/lib/layout_picture.tcl
	PICTURE_ODB=$< PICTURE_FILE=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/lib/layout_picture.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/route_picture.log

top-route-picture: $(TOP_BUILD)/top_cells.png

$(TOP_BUILD)/top_cells.png: $(TOP_BUILD)/6_final.odb flow/lib/layout_picture.tcl
	PICTURE_ODB=$< PICTURE_FILE=$@ PICTURE_WIDTH=800 PICTURE_STYLE=cells QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/lib/layout_picture.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/cells_picture.log
