# ============================================================================
# Makefile
# Build flow of the segment fitter and its tile
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

PYTHON       ?= python3
YOSYS        ?= yosys
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
THREADS      := 8
export THREADS

KIT_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_VIEWS    := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                $(wildcard $(KIT_DIR)/lib/sg13g2_stdcell_*_1p*.lib) $(KIT_DIR)/setRC.tcl
TOOL_VERSION := $(shell $(YOSYS) -V; $(OPENROAD) -version)

.PHONY: FORCE help
FORCE:

help:
	@echo "tile: tile-synth tile-place tile-cts tile-groute tile-droute tile-gds tile-handoff tile-check tile-early"
	@echo "top:  top-synth top-place top-cts top-groute top-droute top-gds top-handoff top-check top-early"
	@echo "all:  signoff (both levels to GDS, signoff run on each, own checks), own-checks, ci"
	@echo "hand-off: handoff (views of both routed levels in build/handoff), check-timing-model"

# ---- Content stamps --------------------------------------------------------
# A stamp holds the hashes of a stage's inputs, the tool versions and any
# settings given in $(2). It is rewritten only when one of them changes, so
# that make's date test follows content, not dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(TOOL_VERSION)'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Runs $(3) and appends its wall time to $(1)/reports/runtime.rpt as $(2).
define timed
	@mkdir -p $(1)/reports
	@start=$$(date +%s); $(3); \
	  printf '%-16s %6d s  %s\n' $(2) $$(( $$(date +%s) - start )) "$$(date -u +%FT%TZ)" >> $(1)/reports/runtime.rpt
endef

# One OpenROAD stage: $(1) build folder, $(2) stage, $(3) script, $(4) the
# previous product, $(5) other inputs, $(6) environment.
define openroad_stage
$(1)/$(2).stamp: FORCE | $(4)
	$$(call content_stamp,$(3) $(4) $(5))

$(1)/$(2).odb: $(1)/$(2).stamp
	@mkdir -p $(1)/logs
	$$(call timed,$(1),$(2),$(6) $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) $(3) 2>&1 | tee $(1)/logs/$(2).log)
endef

# ---- Blocks ----------------------------------------------------------------
include flow/fitter_tile/block.mk
-include flow/segment_fitter/block.mk
include flow/checks.mk
include flow/handoff.mk

# ---- Sign-off --------------------------------------------------------------
# Every level is built to its layout and judged whole. The tile is built to
# its routed views first. The top's flow reads only those views, so it then
# runs beside the tile's sign-off, and the top's sign-off follows the
# tile's, since it reads that run's verdict on the tile's layout. The
# project's own checks follow whatever the verdicts were, and the target
# fails if a sign-off run or an own check fails. Each run writes to its
# default folder under build/signoff.
.PHONY: signoff signoff-levels tile-signoff top-signoff

signoff:
	@status=0; \
	  $(MAKE) --no-print-directory tile-handoff && \
	  $(MAKE) --no-print-directory -j2 signoff-levels || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status

signoff-levels: tile-signoff top-signoff

tile-signoff: tile-handoff
	$(SIGNOFF) run $(TILE_CONFIG) -j $(THREADS) 2>&1 | tee build/signoff-fitter_tile.log

top-signoff: top-handoff tile-signoff
	$(SIGNOFF) run $(TOP_CONFIG) -j $(THREADS) 2>&1 | tee build/signoff-segment_fitter.log
