# ----------------------------------------------------------------
# Makefile
# Correlator implementation flow, synthesis to GDS and views
# ----------------------------------------------------------------

THREADS ?= 4

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all clean FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-image tile-check tile-views
.PHONY: tile-cts tile-route tile-final tile-gds tile-image-routed tile-views-placed

all: tile-place tile-image tile-check tile-cts tile-route tile-final tile-gds tile-views \
  tile-image-routed top-place top-check

# ----------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------

# Each stage output has a .sha256 file beside it that lists the hash of
# every input. The list is rewritten only when it differs, so a stage
# reruns when the content of an input changes and never on its date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# $(1) build folder, $(2) stage name, $(3) command
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "[$(2)] started"
	@start=$$(date +%s); \
	  $(3) > $(1)/logs/$(2).log 2>&1 || { tail -n 30 $(1)/logs/$(2).log; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "[$(2)] $$seconds s"; \
	  echo "$(2) $$seconds s, $(THREADS) threads" >> $(1)/logs/runtime.txt
endef

YOSYS    = yosys
OPENROAD = openroad -no_init -exit -threads $(THREADS)
KLAYOUT  = klayout -b

# ----------------------------------------------------------------
# Tile
# ----------------------------------------------------------------

TILE_DESIGN := flow/corr_tile
TILE_BUILD  := build/corr_tile
TILE_RTL    := rtl/corr_pkg.sv rtl/lib/corr_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC    := $(sort $(wildcard constraints/corr_tile_*.sdc))
TILE_ENV     = DESIGN_DIR=$(TILE_DESIGN) BUILD_DIR=$(TILE_BUILD)

TILE_COMMON   := flow/scripts/platform.tcl $(TILE_DESIGN)/design.tcl
TILE_OPENROAD := $(TILE_COMMON) flow/scripts/load.tcl

# Synthesis

# yosys-abc hangs when TERM is unset and TMPDIR is a long path, as in a CI
# checkout, so each synthesis run gets a short temporary folder of its own.
$(TILE_BUILD)/1_synth.sha256: $(TILE_RTL) $(TILE_COMMON) $(TILE_DESIGN)/synth.tcl \
    flow/yosys/synth.tcl flow/yosys/settings.tcl flow/yosys/clock_gate_map.v FORCE
	$(stamp)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.sha256
	$(call run_stage,$(TILE_BUILD),1_synth,TMPDIR=$$(mktemp -d /tmp/corr_synth.XXXXXX) RTL_FILES="$(TILE_RTL)" \
	  $(TILE_ENV) $(YOSYS) -c flow/yosys/synth.tcl)

tile-synth: $(TILE_BUILD)/1_synth.v

# Floorplan

$(TILE_BUILD)/2_floorplan.sha256: $(TILE_BUILD)/1_synth.v $(TILE_OPENROAD) \
    $(TILE_DESIGN)/floorplan.tcl $(TILE_DESIGN)/pins.tcl $(TILE_DESIGN)/pdn.tcl \
    flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl FORCE
	$(stamp)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.sha256
	$(call run_stage,$(TILE_BUILD),2_floorplan,$(TILE_ENV) $(OPENROAD) flow/scripts/floorplan.tcl)

tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

# Placement

$(TILE_BUILD)/3_1_global.sha256: $(TILE_BUILD)/2_floorplan.odb $(TILE_OPENROAD) $(TILE_SDC) \
    $(TILE_DESIGN)/place.tcl flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl FORCE
	$(stamp)

$(TILE_BUILD)/3_1_global.odb: $(TILE_BUILD)/3_1_global.sha256
	$(call run_stage,$(TILE_BUILD),3_1_global,$(TILE_ENV) $(OPENROAD) flow/scripts/global_place.tcl)

$(TILE_BUILD)/3_2_repair.sha256: $(TILE_BUILD)/3_1_global.odb $(TILE_OPENROAD) $(TILE_SDC) \
    $(TILE_DESIGN)/place.tcl flow/scripts/repair.tcl FORCE
	$(stamp)

$(TILE_BUILD)/3_2_repair.odb: $(TILE_BUILD)/3_2_repair.sha256
	$(call run_stage,$(TILE_BUILD),3_2_repair,$(TILE_ENV) $(OPENROAD) flow/scripts/repair.tcl)

$(TILE_BUILD)/3_place.sha256: $(TILE_BUILD)/3_2_repair.odb $(TILE_OPENROAD) $(TILE_SDC) \
    $(TILE_DESIGN)/place.tcl flow/scripts/detail_place.tcl FORCE
	$(stamp)

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/3_place.sha256
	$(call run_stage,$(TILE_BUILD),3_place,$(TILE_ENV) $(OPENROAD) flow/scripts/detail_place.tcl)

tile-place: $(TILE_BUILD)/3_place.odb

# Layout picture

$(TILE_BUILD)/reports/corr_tile_placed.sha256: $(TILE_BUILD)/3_place.odb \
    flow/scripts/layout_image.py flow/scripts/klayout_layout.py FORCE
	$(stamp)

$(TILE_BUILD)/reports/corr_tile_placed.png: $(TILE_BUILD)/reports/corr_tile_placed.sha256
	$(call run_stage,$(TILE_BUILD),layout_image,$(KLAYOUT) -r flow/scripts/layout_image.py \
	  -rd layout=$(TILE_BUILD)/3_place.def -rd flavours="L SL" -rd image=$@)

tile-image: $(TILE_BUILD)/reports/corr_tile_placed.png

# Floorplan and scan check, run every time

tile-check: $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/3_place.odb
	$(TILE_ENV) FLOORPLAN_DB=$(TILE_BUILD)/2_floorplan.odb PLACED_DB=$(TILE_BUILD)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Clock tree, mode func then mode shift

TILE_ROUTE   := $(TILE_OPENROAD) $(TILE_SDC) $(TILE_DESIGN)/place.tcl $(TILE_DESIGN)/route.tcl
TILE_CORNERS := slow typical fast
TILE_MODES   := func shift

$(TILE_BUILD)/4_1_cts.sha256: $(TILE_BUILD)/3_place.odb $(TILE_ROUTE) \
    $(wildcard $(TILE_DESIGN)/cts.tcl) flow/scripts/cts.tcl FORCE
	$(stamp)

$(TILE_BUILD)/4_1_cts.odb: $(TILE_BUILD)/4_1_cts.sha256
	$(call run_stage,$(TILE_BUILD),4_1_cts,$(TILE_ENV) $(OPENROAD) flow/scripts/cts.tcl)

$(TILE_BUILD)/4_cts.sha256: $(TILE_BUILD)/4_1_cts.odb $(TILE_ROUTE) flow/scripts/hold_shift.tcl FORCE
	$(stamp)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/4_cts.sha256
	$(call run_stage,$(TILE_BUILD),4_2_hold_shift,$(TILE_ENV) $(OPENROAD) flow/scripts/hold_shift.tcl)

# Timing of a stage, one session for each mode and corner

# $(1) stage name, $(2) database, $(3) parasitics
define timing_sessions
for mode in $(TILE_MODES); do for corner in $(TILE_CORNERS); do \
  STAGE=$(1) DATABASE=$(2) PARASITICS=$(3) MODE=$$mode CORNER=$$corner \
  $(TILE_ENV) $(OPENROAD) flow/scripts/report_timing.tcl || exit 1; done; done
endef

# $(1) stage name
define timing_summary
cat $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS),\
  $(TILE_BUILD)/reports/timing/$(1)_$(mode)_$(corner).txt)) > $@
endef

$(TILE_BUILD)/reports/4_cts_timing.sha256: $(TILE_BUILD)/4_cts.odb $(TILE_ROUTE) \
    flow/scripts/report_timing.tcl FORCE
	$(stamp)

$(TILE_BUILD)/reports/4_cts_timing.txt: $(TILE_BUILD)/reports/4_cts_timing.sha256
	$(call run_stage,$(TILE_BUILD),4_cts_timing,$(call timing_sessions,4_cts,$(TILE_BUILD)/4_cts.odb,placement))
	$(call timing_summary,4_cts)

tile-cts: $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/reports/4_cts_timing.txt

# Global and detailed routing

$(TILE_BUILD)/5_1_groute.sha256: $(TILE_BUILD)/4_cts.odb $(TILE_ROUTE) flow/scripts/global_route.tcl FORCE
	$(stamp)

$(TILE_BUILD)/5_1_groute.odb: $(TILE_BUILD)/5_1_groute.sha256
	$(call run_stage,$(TILE_BUILD),5_1_groute,$(TILE_ENV) $(OPENROAD) flow/scripts/global_route.tcl)

$(TILE_BUILD)/reports/5_1_groute_timing.sha256: $(TILE_BUILD)/5_1_groute.odb $(TILE_ROUTE) \
    flow/scripts/report_timing.tcl FORCE
	$(stamp)

$(TILE_BUILD)/reports/5_1_groute_timing.txt: $(TILE_BUILD)/reports/5_1_groute_timing.sha256
	$(call run_stage,$(TILE_BUILD),5_1_groute_timing,$(call timing_sessions,5_1_groute,$(TILE_BUILD)/5_1_groute.odb,global_routing))
	$(call timing_summary,5_1_groute)

$(TILE_BUILD)/5_2_droute.sha256: $(TILE_BUILD)/5_1_groute.odb $(TILE_COMMON) flow/scripts/load.tcl \
    $(TILE_DESIGN)/route.tcl flow/scripts/detail_route.tcl FORCE
	$(stamp)

$(TILE_BUILD)/5_2_droute.odb: $(TILE_BUILD)/5_2_droute.sha256
	$(call run_stage,$(TILE_BUILD),5_2_droute,$(TILE_ENV) $(OPENROAD) flow/scripts/detail_route.tcl)

tile-route: $(TILE_BUILD)/5_2_droute.odb $(TILE_BUILD)/reports/5_1_groute_timing.txt

# Fill, final database, netlists and parasitics

TILE_FINAL := $(TILE_BUILD)/final/corr_tile

$(TILE_FINAL).sha256: $(TILE_BUILD)/5_2_droute.odb $(TILE_COMMON) flow/scripts/load.tcl \
    $(TILE_DESIGN)/route.tcl flow/scripts/final.tcl FORCE
	$(stamp)

$(TILE_FINAL).odb: $(TILE_FINAL).sha256
	$(call run_stage,$(TILE_BUILD),6_final,$(TILE_ENV) $(OPENROAD) flow/scripts/final.tcl)

$(TILE_BUILD)/reports/6_final_timing.sha256: $(TILE_FINAL).odb $(TILE_ROUTE) \
    flow/scripts/report_timing.tcl FORCE
	$(stamp)

$(TILE_BUILD)/reports/6_final_timing.txt: $(TILE_BUILD)/reports/6_final_timing.sha256
	$(call run_stage,$(TILE_BUILD),6_final_timing,$(call timing_sessions,6_final,$(TILE_FINAL).odb,spef))
	$(call timing_summary,6_final)

tile-final: $(TILE_FINAL).odb $(TILE_BUILD)/reports/6_final_timing.txt

# GDS

$(TILE_FINAL)_gds.sha256: $(TILE_FINAL).odb flow/scripts/stream_gds.py \
    flow/scripts/klayout_layout.py FORCE
	$(stamp)

$(TILE_FINAL).gds: $(TILE_FINAL)_gds.sha256
	$(call run_stage,$(TILE_BUILD),6_gds,$(KLAYOUT) -r flow/scripts/stream_gds.py \
	  -rd layout_def=$(TILE_FINAL).def -rd design=corr_tile -rd flavours="L SL" -rd top_metal=M6 -rd gds=$@)

tile-gds: $(TILE_FINAL).gds

# Routed layout picture

$(TILE_BUILD)/reports/corr_tile_routed.sha256: $(TILE_FINAL).odb flow/scripts/layout_image.py \
    flow/scripts/klayout_layout.py FORCE
	$(stamp)

$(TILE_BUILD)/reports/corr_tile_routed.png: $(TILE_BUILD)/reports/corr_tile_routed.sha256
	$(call run_stage,$(TILE_BUILD),layout_image_routed,$(KLAYOUT) -r flow/scripts/layout_image.py \
	  -rd layout=$(TILE_FINAL).def -rd flavours="L SL" -rd style=routed -rd image=$@)

tile-image-routed: $(TILE_BUILD)/reports/corr_tile_routed.png

# Density map of the routed tile

.PHONY: tile-image-map

OPENROAD_PYTHON = openroad -python -no_init

$(TILE_BUILD)/reports/corr_tile_map.sha256: $(TILE_FINAL).odb flow/scripts/layout_map.py FORCE
	$(stamp)

$(TILE_BUILD)/reports/corr_tile_map.png: $(TILE_BUILD)/reports/corr_tile_map.sha256
	$(call run_stage,$(TILE_BUILD),layout_map,DATABASE=$(TILE_FINAL).odb IMAGE=$@ \
	  $(OPENROAD_PYTHON) flow/scripts/layout_map.py)

tile-image-map: $(TILE_BUILD)/reports/corr_tile_map.png

# Abstract and timing views for the top, from the final database

$(TILE_BUILD)/views/corr_tile.sha256: $(TILE_FINAL).odb $(TILE_OPENROAD) \
    flow/scripts/abstract.tcl FORCE
	$(stamp)

$(TILE_BUILD)/views/corr_tile.lef: $(TILE_BUILD)/views/corr_tile.sha256
	$(call run_stage,$(TILE_BUILD),abstract,$(TILE_ENV) $(OPENROAD) flow/scripts/abstract.tcl)

$(TILE_BUILD)/views/corr_tile_%.sha256: $(TILE_FINAL).odb $(TILE_OPENROAD) $(TILE_SDC) \
    flow/scripts/timing_model.tcl FORCE
	$(stamp)

# One corner per session, so that each view carries only its own corner.
$(TILE_BUILD)/views/corr_tile_%.lib: $(TILE_BUILD)/views/corr_tile_%.sha256
	$(call run_stage,$(TILE_BUILD),timing_model_$*,CORNER=$* $(TILE_ENV) $(OPENROAD) flow/scripts/timing_model.tcl)

$(TILE_BUILD)/views/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

tile-views: $(TILE_BUILD)/views/corr_tile.lef \
  $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/corr_tile_$(corner).lib) \
  $(TILE_BUILD)/views/corr_tile_func.sdc $(TILE_BUILD)/views/corr_tile_common.sdc

# Views of the placed tile, for the top's early checks in CI

TILE_PLACED_VIEWS := $(TILE_BUILD)/views_placed

$(TILE_PLACED_VIEWS)/corr_tile.sha256: $(TILE_BUILD)/3_place.odb $(TILE_OPENROAD) \
    flow/scripts/abstract.tcl FORCE
	$(stamp)

$(TILE_PLACED_VIEWS)/corr_tile.lef: $(TILE_PLACED_VIEWS)/corr_tile.sha256
	$(call run_stage,$(TILE_BUILD),abstract_placed,VIEW_SOURCE=placed $(TILE_ENV) $(OPENROAD) flow/scripts/abstract.tcl)

$(TILE_PLACED_VIEWS)/corr_tile_%.sha256: $(TILE_BUILD)/3_place.odb $(TILE_OPENROAD) $(TILE_SDC) \
    flow/scripts/timing_model.tcl FORCE
	$(stamp)

$(TILE_PLACED_VIEWS)/corr_tile_%.lib: $(TILE_PLACED_VIEWS)/corr_tile_%.sha256
	$(call run_stage,$(TILE_BUILD),timing_model_placed_$*,VIEW_SOURCE=placed CORNER=$* $(TILE_ENV) \
	  $(OPENROAD) flow/scripts/timing_model.tcl)

tile-views-placed: $(TILE_PLACED_VIEWS)/corr_tile.lef \
  $(foreach corner,$(TILE_CORNERS),$(TILE_PLACED_VIEWS)/corr_tile_$(corner).lib)

# ----------------------------------------------------------------
# Top
# ----------------------------------------------------------------

include flow/corr_top/corr_top.mk

# Density map of the routed top. It stands after the include, because
# make expands TOP_BUILD and TOP_FINAL in a target as it reads the line.

.PHONY: top-image-map

$(TOP_BUILD)/reports/corr_top_map.sha256: $(TOP_FINAL).odb flow/scripts/layout_map.py FORCE
	$(stamp)

$(TOP_BUILD)/reports/corr_top_map.png: $(TOP_BUILD)/reports/corr_top_map.sha256
	$(call run_stage,$(TOP_BUILD),layout_map,DATABASE=$(TOP_FINAL).odb IMAGE=$@ \
	  $(OPENROAD_PYTHON) flow/scripts/layout_map.py)

top-image-map: $(TOP_BUILD)/reports/corr_top_map.png

# ----------------------------------------------------------------
# Own checks and sign-off
# ----------------------------------------------------------------

include flow/checks.mk
include flow/signoff.mk
include flow/handoff.mk

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# Each signoff run gets its own folder, since a run empties it first.
SIGNOFF     = signoff run -j $(THREADS)
CI_OUT     := build/signoff/ci
CI_CHECKS  := lock,design,bench,coverage,mutants
CI_TARGETS := ci-function xcheck ci-flow tile-scan xcheck-netlist ci-early

.PHONY: ci ci-function ci-flow ci-early xcheck tile-scan

# Every target runs, so that one failure does not hide the others.
ci:
	@passed=0; failed=""; \
	  for target in $(CI_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target THREADS=$(THREADS); then \
	      passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	  done; \
	  echo "ci: $$passed of $(words $(CI_TARGETS)) targets passed"; \
	  if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# Four-state reset simulation in Icarus
xcheck:
	tests/xcheck/run.sh

# Shift through both chains of the placed tile netlist
tile-scan: $(TILE_BUILD)/3_place.odb
	tests/scan/run.sh $(TILE_BUILD)/3_place.v corr_tile

ci-function:
	$(SIGNOFF) signoff/corr_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/top_function
	$(SIGNOFF) signoff/corr_tile.toml --only $(CI_CHECKS) --out $(CI_OUT)/tile_function

# The tile goes as far as placement. The top is synthesized against the
# placed tile's views, whose outline and pins are final.
ci-flow: tile-place tile-check tile-views-placed
	$(MAKE) --no-print-directory top-synth TOP_TILE_VIEWS=$(TILE_PLACED_VIEWS) THREADS=$(THREADS)

ci-early: ci-flow
	$(SIGNOFF) signoff/corr_tile.toml --early $(TILE_BUILD)/3_place.odb --out $(CI_OUT)/tile_early
	$(SIGNOFF) signoff/corr_top.toml --early $(TOP_BUILD)/1_synth.v -D tile_views=$(TILE_PLACED_VIEWS) \
	  --out $(CI_OUT)/top_early

# ----------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------

FORCE:

clean:
	rm -rf $(TILE_BUILD) $(TOP_BUILD)
