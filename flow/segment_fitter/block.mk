# ============================================================================
# block.mk
# Segment fitter top level stages and targets
# ============================================================================

TOP_DESIGN       ?= design.json
TOP_BUILD        := build/segment_fitter
TOP_CONFIG       := signoff/segment_fitter.toml
TOP_NAME         := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(TOP_DESIGN))
TOP_RTL          := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_SDC          := constraints/segment_fitter.func.sdc constraints/segment_fitter.shift.sdc
TOP_SETUP        := flow/lib/kit.tcl flow/segment_fitter/setup.tcl flow/segment_fitter/views.tcl $(KIT_VIEWS)

# The tile comes in through its abstract and timing views. Until the tile
# flow writes them, a stand-in set is made from the globally placed tile.
TILE_VIEW_SOURCE ?= $(TILE_BUILD)/3_1_gplace.odb
TILE_VIEWS       ?= $(TOP_BUILD)/tile_views
TILE_VIEW_FILES  := $(TILE_VIEWS)/fitter_tile.lef $(foreach corner,slow fast typ,$(TILE_VIEWS)/fitter_tile_$(corner).lib)

TOP_ENV          := BLOCK=segment_fitter BLOCK_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
                    SDC_FUNC=constraints/segment_fitter.func.sdc

# OpenROAD runs of the top are pinned to four threads.
$(TOP_BUILD)/%.odb: THREADS := 4

.PHONY: top-synth top-views top-floorplan top-gplace top-place top-check top-early top-early-synth top-design ci

top-synth:      $(TOP_BUILD)/1_synth.v
top-views:      $(TILE_VIEW_FILES)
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

# ---- Tile views ------------------------------------------------------------
# The slow session places the tile if needed and leaves that database for the
# other corners, each in a session of its own.
$(TILE_VIEWS)/views.stamp: FORCE | $(TILE_VIEW_SOURCE)
	$(call content_stamp,$(TILE_VIEW_SOURCE) flow/segment_fitter/tile_views.tcl flow/lib/kit.tcl)

$(TILE_VIEW_FILES) &: $(TILE_VIEWS)/views.stamp
	@mkdir -p $(TOP_BUILD)/logs
	CORNER=slow TILE_ODB=$(TILE_VIEW_SOURCE) TILE_VIEWS=$(TILE_VIEWS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/segment_fitter/tile_views.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/tile_views_slow.log
	for corner in fast typ; do \
	  CORNER=$$corner TILE_ODB=$(TILE_VIEWS)/fitter_tile.placed.odb TILE_VIEWS=$(TILE_VIEWS) \
	    $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/segment_fitter/tile_views.tcl \
	    2>&1 | tee $(TOP_BUILD)/logs/tile_views_$$corner.log; \
	done

# ---- Floorplan, grid and placement -----------------------------------------
TOP_STAGE_INPUTS := $(TOP_SETUP) $(TILE_VIEW_FILES)

$(eval $(call openroad_stage,$(TOP_BUILD),2_1_floorplan,flow/segment_fitter/floorplan.tcl,$(TOP_BUILD)/1_synth.v,$(TOP_STAGE_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),2_2_pdn,flow/segment_fitter/pdn.tcl,$(TOP_BUILD)/2_1_floorplan.odb,$(TOP_STAGE_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),3_1_gplace,flow/segment_fitter/gplace.tcl,$(TOP_BUILD)/2_2_pdn.odb,$(TOP_STAGE_INPUTS) $(TOP_SDC),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_BUILD),3_2_place,flow/segment_fitter/place.tcl,$(TOP_BUILD)/3_1_gplace.odb,$(TOP_STAGE_INPUTS) $(TOP_SDC),$(TOP_ENV)))

# ---- Checks ----------------------------------------------------------------
top-check: $(TOP_BUILD)/2_1_floorplan.odb
	$(TOP_ENV) CHECK_ODB=$< $(OPENROAD) -no_init -no_splash -exit -threads 4 \
	  flow/segment_fitter/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan.log

top-design:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench --out $(TOP_BUILD)/signoff-design

top-early: $(TOP_BUILD)/3_2_place.odb $(TILE_VIEW_FILES)
	$(SIGNOFF) run $(TOP_CONFIG) -j 4 -D tile_views=$(TILE_VIEWS) --early $< --out $(TOP_BUILD)/signoff-early

top-early-synth: $(TOP_BUILD)/1_synth.v $(TILE_VIEW_FILES)
	$(SIGNOFF) run $(TOP_CONFIG) -j 4 -D tile_views=$(TILE_VIEWS) --early $< --out $(TOP_BUILD)/signoff-early-synth

# ---- Continuous integration ------------------------------------------------
# Benches and lock at both levels, the model tests, the tile through global
# placement with its checks and early sign-off, and the top's constraints on
# its netlist with its floorplan check.
ci:
	$(SIGNOFF) run $(TILE_CONFIG) --only lock,design,bench --out $(TOP_BUILD)/ci/tile-bench
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench --out $(TOP_BUILD)/ci/top-bench
	$(PYTHON) -m unittest discover model
	$(MAKE) tile-gplace tile-check
	$(SIGNOFF) run $(TILE_CONFIG) -j 4 --early $(TILE_BUILD)/3_1_gplace.odb --out $(TOP_BUILD)/ci/tile-early
	$(MAKE) top-early-synth
	$(MAKE) top-check
