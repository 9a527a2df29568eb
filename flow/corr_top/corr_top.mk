# ----------------------------------------------------------------
# corr_top.mk
# Correlator top flow, synthesis to placement
# ----------------------------------------------------------------

# Included from the root Makefile, whose stamp and run_stage rules,
# tool commands and FORCE target it uses.

.PHONY: top-synth top-floorplan top-place top-check

TOP_DESIGN := flow/corr_top
TOP_BUILD  := build/corr_top
TOP_RTL    := rtl/corr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC    := $(sort $(wildcard constraints/corr_top_*.sdc))

# The tile's abstract and timing views come from the tile flow. Point
# TOP_TILE_VIEWS elsewhere to work on the top before the tile is ready.
TOP_TILE_VIEWS ?= build/corr_tile/views
TOP_TILE_FILES := $(TOP_TILE_VIEWS)/corr_tile.lef \
  $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/corr_tile_$(corner).lib)

TOP_ENV = DESIGN_DIR=$(TOP_DESIGN) BUILD_DIR=$(TOP_BUILD) TILE_VIEWS=$(TOP_TILE_VIEWS)

TOP_COMMON   := flow/scripts/platform.tcl $(TOP_DESIGN)/design.tcl $(TOP_TILE_FILES)
TOP_OPENROAD := $(TOP_COMMON) flow/scripts/load.tcl $(TOP_SDC)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

$(TOP_BUILD)/1_synth.sha256: $(TOP_RTL) $(TOP_COMMON) $(TOP_DESIGN)/synth.tcl \
    $(TOP_DESIGN)/black_boxes.tcl flow/yosys/synth.tcl flow/yosys/clock_gate_map.v FORCE
	$(stamp)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sha256
	$(call run_stage,$(TOP_BUILD),1_synth,TMPDIR=$$(mktemp -d /tmp/corr_synth.XXXXXX) RTL_FILES="$(TOP_RTL)" \
	  $(TOP_ENV) $(YOSYS) -c $(TOP_DESIGN)/black_boxes.tcl)

top-synth: $(TOP_BUILD)/1_synth.v

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

$(TOP_BUILD)/2_floorplan.sha256: $(TOP_BUILD)/1_synth.v $(TOP_OPENROAD) \
    $(TOP_DESIGN)/floorplan.tcl $(TOP_DESIGN)/outline.tcl $(TOP_DESIGN)/pins.tcl \
    $(TOP_DESIGN)/pdn.tcl $(TOP_DESIGN)/bumps.tcl $(TOP_DESIGN)/run_floorplan.tcl \
    flow/scripts/scan_replace.tcl FORCE
	$(stamp)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha256
	$(call run_stage,$(TOP_BUILD),2_floorplan,$(TOP_ENV) $(OPENROAD) $(TOP_DESIGN)/run_floorplan.tcl)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

$(TOP_BUILD)/3_place.sha256: $(TOP_BUILD)/2_floorplan.odb $(TOP_OPENROAD) \
    $(TOP_DESIGN)/place.tcl $(TOP_DESIGN)/run_place.tcl FORCE
	$(stamp)

# The layout picture is drawn by the GUI without a display.
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.sha256
	$(call run_stage,$(TOP_BUILD),3_place,QT_QPA_PLATFORM=offscreen $(TOP_ENV) \
	  $(OPENROAD) $(TOP_DESIGN)/run_place.tcl)

top-place: $(TOP_BUILD)/3_place.odb

# ----------------------------------------------------------------
# Floorplan check, run every time
# ----------------------------------------------------------------

top-check: $(TOP_BUILD)/3_place.odb
	TILE_VIEWS=$(TOP_TILE_VIEWS) python3 scripts/check_floorplan_top.py \
	  --def $(TOP_BUILD)/3_place.def --design-dir $(TOP_DESIGN)
