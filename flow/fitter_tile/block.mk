# ============================================================================
# block.mk
# Fitter tile stages and targets
# ============================================================================

TILE_BUILD     := build/fitter_tile
TILE_CONFIG    := signoff/fitter_tile.toml
TILE_TOP       := fitter_tile
TILE_RTL       := rtl/booth_recoder.sv rtl/clock_gate.sv rtl/compressor_tree.sv \
                  rtl/digit_product_sum.sv rtl/fit_coefficient_table.sv rtl/fit_unit.sv \
                  rtl/hit_register_file.sv rtl/candidate_generator.sv rtl/segment_ranker.sv \
                  rtl/fitter_tile.sv
TILE_SDC       := constraints/fitter_tile.func.sdc constraints/fitter_tile.shift.sdc
TILE_SETUP     := flow/lib/kit.tcl flow/lib/setup.tcl flow/fitter_tile/setup.tcl $(KIT_VIEWS)
TILE_FIT_UNITS ?=
TILE_ENV       := BLOCK=fitter_tile BLOCK_BUILD=$(TILE_BUILD)

.PHONY: tile-synth tile-floorplan tile-gplace tile-place tile-check tile-early tile-picture

tile-synth:     $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_2_pdn.odb
tile-gplace:    $(TILE_BUILD)/3_1_gplace.odb
tile-place:     $(TILE_BUILD)/3_2_place.odb

# ---- Synthesis -------------------------------------------------------------
$(TILE_BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$(TILE_RTL) flow/synth.tcl $(TILE_SETUP),FIT_UNITS=$(TILE_FIT_UNITS))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	@mkdir -p $(TILE_BUILD)/logs
	$(call timed,$(TILE_BUILD),1_synth,$(TILE_ENV) FIT_UNITS=$(TILE_FIT_UNITS) DESIGN_TOP=$(TILE_TOP) \
	  DESIGN_FILES="$(TILE_RTL)" $(YOSYS) -q -l $(TILE_BUILD)/logs/1_synth.log -c flow/synth.tcl)
	@cat $(TILE_BUILD)/reports/synth_cells.rpt

# ---- Floorplan, grid and placement -----------------------------------------
TILE_FLOORPLAN_INPUTS := $(TILE_SDC) $(TILE_SETUP) flow/lib/floorplan.tcl flow/lib/reports.tcl
TILE_PLACE_INPUTS     := $(TILE_SDC) $(TILE_SETUP) flow/lib/floorplan.tcl \
                         flow/lib/place.tcl flow/lib/pdn.tcl flow/lib/reports.tcl

$(eval $(call openroad_stage,$(TILE_BUILD),2_1_floorplan,flow/fitter_tile/floorplan.tcl,$(TILE_BUILD)/1_synth.v,$(TILE_FLOORPLAN_INPUTS),$(TILE_ENV)))
$(eval $(call openroad_stage,$(TILE_BUILD),2_2_pdn,flow/fitter_tile/pdn.tcl,$(TILE_BUILD)/2_1_floorplan.odb,$(TILE_SETUP) flow/lib/pdn.tcl,$(TILE_ENV)))
$(eval $(call openroad_stage,$(TILE_BUILD),3_1_gplace,flow/fitter_tile/place.tcl,$(TILE_BUILD)/2_2_pdn.odb,$(TILE_PLACE_INPUTS),$(TILE_ENV)))
$(eval $(call openroad_stage,$(TILE_BUILD),3_2_place,flow/fitter_tile/detail.tcl,$(TILE_BUILD)/3_1_gplace.odb,$(TILE_PLACE_INPUTS),$(TILE_ENV)))

# ---- Checks ----------------------------------------------------------------
# The tile check fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply pin, and the
# floorplan check on a tile off its targets.
tile-check: $(TILE_BUILD)/3_2_place.odb
	$(TILE_ENV) CHECK_STAGE=3_2_place $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/fitter_tile/check.tcl 2>&1 | tee $(TILE_BUILD)/logs/check.log
	$(TILE_ENV) CHECK_BLOCK=fitter_tile CHECK_STAGE=3_2_place $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(TILE_BUILD)/logs/check_floorplan.log

tile-early: $(TILE_BUILD)/3_2_place.odb
	$(SIGNOFF) run $(TILE_CONFIG) -j $(THREADS) --early $< --out build/signoff-tile-early

tile-picture: $(TILE_BUILD)/tile_place.png

$(TILE_BUILD)/tile_place.png: $(TILE_BUILD)/3_2_place.odb flow/fitter_tile/picture.tcl
	$(TILE_ENV) PICTURE_STAGE=3_2_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) flow/fitter_tile/picture.tcl 2>&1 | tee $(TILE_BUILD)/logs/picture.log
