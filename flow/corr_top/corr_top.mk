# ----------------------------------------------------------------
# corr_top.mk
# Correlator top flow, synthesis to GDS and views
# ----------------------------------------------------------------

# Included from the root Makefile, whose stamp and run_stage rules,
# tool commands and FORCE target it uses.

.PHONY: top-synth top-floorplan top-place top-check
.PHONY: top-cts top-route top-eco top-final top-gds top-views top-image-routed top-scan
.PHONY: top-hold-report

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
    $(TOP_DESIGN)/black_boxes.tcl flow/yosys/synth.tcl flow/yosys/settings.tcl flow/yosys/clock_gate_map.v FORCE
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
    $(TOP_DESIGN)/place.tcl $(TOP_DESIGN)/scan_stitch.tcl $(TOP_DESIGN)/run_place.tcl FORCE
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

# ----------------------------------------------------------------
# Timing of a stage
# ----------------------------------------------------------------

TOP_ROUTE   := $(TOP_OPENROAD) $(TOP_DESIGN)/shift_flow.sdc $(TOP_DESIGN)/place.tcl $(TOP_DESIGN)/route.tcl
TOP_CORNERS := slow typical fast
TOP_MODES   := func shift
TOP_TIMING  := flow/scripts/report_timing.tcl $(TOP_DESIGN)/clock_report.tcl

# One session for each mode and corner, then the clock report of each
# corner. $(1) stage name, $(2) database, $(3) parasitics
define top_timing_sessions
{ for mode in $(TOP_MODES); do for corner in $(TOP_CORNERS); do \
  STAGE=$(1) DATABASE=$(2) PARASITICS=$(3) MODE=$$mode CORNER=$$corner \
  $(TOP_ENV) $(OPENROAD) flow/scripts/report_timing.tcl || exit 1; done; done; \
for corner in $(TOP_CORNERS); do \
  STAGE=$(1) DATABASE=$(2) PARASITICS=$(3) CORNER=$$corner \
  $(TOP_ENV) $(OPENROAD) $(TOP_DESIGN)/clock_report.tcl || exit 1; done; }
endef

# $(1) stage name
define top_timing_summary
cat $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),\
  $(TOP_BUILD)/reports/timing/$(1)_$(mode)_$(corner).txt)) \
  $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/clock/$(1)_$(corner).txt) > $@
endef

# ----------------------------------------------------------------
# Clock tree, mode func then mode shift
# ----------------------------------------------------------------

$(TOP_BUILD)/4_1_cts.sha256: $(TOP_BUILD)/3_place.odb $(TOP_ROUTE) $(TOP_DESIGN)/cts.tcl \
    flow/scripts/cts.tcl FORCE
	$(stamp)

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/4_1_cts.sha256
	$(call run_stage,$(TOP_BUILD),4_1_cts,$(TOP_ENV) $(OPENROAD) flow/scripts/cts.tcl)

$(TOP_BUILD)/4_cts.sha256: $(TOP_BUILD)/4_1_cts.odb $(TOP_ROUTE) flow/scripts/hold_shift.tcl FORCE
	$(stamp)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.sha256
	$(call run_stage,$(TOP_BUILD),4_2_hold_shift,$(TOP_ENV) $(OPENROAD) flow/scripts/hold_shift.tcl)

$(TOP_BUILD)/reports/4_cts_timing.sha256: $(TOP_BUILD)/4_cts.odb $(TOP_ROUTE) $(TOP_TIMING) FORCE
	$(stamp)

$(TOP_BUILD)/reports/4_cts_timing.txt: $(TOP_BUILD)/reports/4_cts_timing.sha256
	$(call run_stage,$(TOP_BUILD),4_cts_timing,$(call top_timing_sessions,4_cts,$(TOP_BUILD)/4_cts.odb,placement))
	$(call top_timing_summary,4_cts)

top-cts: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/reports/4_cts_timing.txt

# ----------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------

$(TOP_BUILD)/5_1_groute.sha256: $(TOP_BUILD)/4_cts.odb $(TOP_ROUTE) $(TOP_DESIGN)/global_route.tcl FORCE
	$(stamp)

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/5_1_groute.sha256
	$(call run_stage,$(TOP_BUILD),5_1_groute,$(TOP_ENV) $(OPENROAD) $(TOP_DESIGN)/global_route.tcl)

$(TOP_BUILD)/reports/5_1_groute_timing.sha256: $(TOP_BUILD)/5_1_groute.odb $(TOP_ROUTE) $(TOP_TIMING) FORCE
	$(stamp)

$(TOP_BUILD)/reports/5_1_groute_timing.txt: $(TOP_BUILD)/reports/5_1_groute_timing.sha256
	$(call run_stage,$(TOP_BUILD),5_1_groute_timing,$(call top_timing_sessions,5_1_groute,$(TOP_BUILD)/5_1_groute.odb,global_routing))
	$(call top_timing_summary,5_1_groute)

$(TOP_BUILD)/5_2_droute.sha256: $(TOP_BUILD)/5_1_groute.odb $(TOP_COMMON) flow/scripts/load.tcl \
    $(TOP_DESIGN)/route.tcl flow/scripts/detail_route.tcl FORCE
	$(stamp)

$(TOP_BUILD)/5_2_droute.odb: $(TOP_BUILD)/5_2_droute.sha256
	$(call run_stage,$(TOP_BUILD),5_2_droute,$(TOP_ENV) $(OPENROAD) flow/scripts/detail_route.tcl)

top-route: $(TOP_BUILD)/5_2_droute.odb $(TOP_BUILD)/reports/5_1_groute_timing.txt

# ----------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------

# Mode func, then mode shift, each on parasitics extracted from the
# database before it. A mode that meets timing passes the database
# through, and its parasitics then serve the next mode as they are.
TOP_ECO = $(TOP_ENV) $(OPENROAD)

$(TOP_BUILD)/5_3_eco.sha256: $(TOP_BUILD)/5_2_droute.odb $(TOP_ROUTE) \
    flow/scripts/extract.tcl flow/scripts/eco.tcl FORCE
	$(stamp)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.sha256
	$(call run_stage,$(TOP_BUILD),5_3_eco,{ \
	  DATABASE=$(TOP_BUILD)/5_2_droute.odb SPEF=$(TOP_BUILD)/5_2_droute.spef \
	    $(TOP_ECO) flow/scripts/extract.tcl && \
	  MODE=func INPUT=$(TOP_BUILD)/5_2_droute.odb OUTPUT=$(TOP_BUILD)/5_3_eco_func.odb \
	    SPEF=$(TOP_BUILD)/5_2_droute.spef $(TOP_ECO) flow/scripts/eco.tcl && \
	  if cmp -s $(TOP_BUILD)/5_2_droute.odb $(TOP_BUILD)/5_3_eco_func.odb; then \
	    cp $(TOP_BUILD)/5_2_droute.spef $(TOP_BUILD)/5_3_eco_func.spef; \
	  else \
	    DATABASE=$(TOP_BUILD)/5_3_eco_func.odb SPEF=$(TOP_BUILD)/5_3_eco_func.spef \
	      $(TOP_ECO) flow/scripts/extract.tcl; fi && \
	  MODE=shift INPUT=$(TOP_BUILD)/5_3_eco_func.odb OUTPUT=$@ \
	    SPEF=$(TOP_BUILD)/5_3_eco_func.spef $(TOP_ECO) flow/scripts/eco.tcl; })

top-eco: $(TOP_BUILD)/5_3_eco.odb

# ----------------------------------------------------------------
# Fill, final database, netlists and parasitics
# ----------------------------------------------------------------

TOP_FINAL := $(TOP_BUILD)/final/corr_top

$(TOP_FINAL).sha256: $(TOP_BUILD)/5_3_eco.odb $(TOP_COMMON) flow/scripts/load.tcl \
    $(TOP_DESIGN)/route.tcl flow/scripts/final.tcl FORCE
	$(stamp)

$(TOP_FINAL).odb: $(TOP_FINAL).sha256
	$(call run_stage,$(TOP_BUILD),6_final,ROUTED_DATABASE=$(TOP_BUILD)/5_3_eco.odb \
	  $(TOP_ENV) $(OPENROAD) flow/scripts/final.tcl)

$(TOP_BUILD)/reports/6_final_timing.sha256: $(TOP_FINAL).odb $(TOP_ROUTE) $(TOP_TIMING) FORCE
	$(stamp)

$(TOP_BUILD)/reports/6_final_timing.txt: $(TOP_BUILD)/reports/6_final_timing.sha256
	$(call run_stage,$(TOP_BUILD),6_final_timing,$(call top_timing_sessions,6_final,$(TOP_FINAL).odb,spef))
	$(call top_timing_summary,6_final)

top-final: $(TOP_FINAL).odb $(TOP_BUILD)/reports/6_final_timing.txt

# ----------------------------------------------------------------
# GDS, with the tile's layout merged in
# ----------------------------------------------------------------

$(TOP_FINAL)_gds.sha256: $(TOP_FINAL).odb $(TOP_TILE_VIEWS)/corr_tile.lef $(TILE_FINAL).gds \
    flow/scripts/stream_gds.py flow/scripts/klayout_layout.py FORCE
	$(stamp)

$(TOP_FINAL).gds: $(TOP_FINAL)_gds.sha256
	$(call run_stage,$(TOP_BUILD),6_gds,$(KLAYOUT) -r flow/scripts/stream_gds.py \
	  -rd layout_def=$(TOP_FINAL).def -rd design=corr_top -rd flavours="L SL" -rd top_metal=M9 \
	  -rd macro_lefs="$(TOP_TILE_VIEWS)/corr_tile.lef $$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef" \
	  -rd macro_gds=$(TILE_FINAL).gds -rd black_boxes=fakeregfile_64x64 -rd gds=$@)

top-gds: $(TOP_FINAL).gds

# ----------------------------------------------------------------
# Routed layout picture
# ----------------------------------------------------------------

$(TOP_BUILD)/reports/corr_top_routed.sha256: $(TOP_FINAL).odb flow/scripts/layout_image.py \
    flow/scripts/klayout_layout.py FORCE
	$(stamp)

# KLayout draws the tiles and SRAMs as outlines, since it reads no
# macro LEF here.
$(TOP_BUILD)/reports/corr_top_routed.png: $(TOP_BUILD)/reports/corr_top_routed.sha256
	$(call run_stage,$(TOP_BUILD),layout_image_routed,$(KLAYOUT) -r flow/scripts/layout_image.py \
	  -rd layout=$(TOP_FINAL).def -rd flavours="L SL" -rd style=routed -rd image=$@)

top-image-routed: $(TOP_BUILD)/reports/corr_top_routed.png

# ----------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------

TOP_VIEWS := $(TOP_BUILD)/views

$(TOP_VIEWS)/corr_top.sha256: $(TOP_FINAL).odb $(TOP_COMMON) flow/scripts/load.tcl \
    flow/scripts/abstract.tcl FORCE
	$(stamp)

$(TOP_VIEWS)/corr_top.lef: $(TOP_VIEWS)/corr_top.sha256
	$(call run_stage,$(TOP_BUILD),abstract,$(TOP_ENV) $(OPENROAD) flow/scripts/abstract.tcl)

$(TOP_VIEWS)/corr_top_%.sha256: $(TOP_FINAL).odb $(TOP_OPENROAD) $(TOP_DESIGN)/timing_model.tcl \
    flow/scripts/timing_model.tcl FORCE
	$(stamp)

# One corner per session, so that each view carries only its own corner.
$(TOP_VIEWS)/corr_top_%.lib: $(TOP_VIEWS)/corr_top_%.sha256
	$(call run_stage,$(TOP_BUILD),timing_model_$*,CORNER=$* $(TOP_ENV) $(OPENROAD) $(TOP_DESIGN)/timing_model.tcl)

$(TOP_VIEWS)/corr_top_%.spef: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL)_$*.spef $@

$(TOP_VIEWS)/corr_top.v: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL).v $@

$(TOP_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

top-views: $(TOP_VIEWS)/corr_top.lef $(TOP_VIEWS)/corr_top.v \
  $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/corr_top_$(corner).lib $(TOP_VIEWS)/corr_top_$(corner).spef) \
  $(patsubst constraints/%,$(TOP_VIEWS)/%,$(TOP_SDC))

# ----------------------------------------------------------------
# Hold endpoints and hold buffers
# ----------------------------------------------------------------

$(TOP_BUILD)/reports/hold_fast.sha256: $(TOP_FINAL).odb $(TOP_ROUTE) flow/scripts/hold_report.tcl FORCE
	$(stamp)

$(TOP_BUILD)/reports/hold_fast.txt: $(TOP_BUILD)/reports/hold_fast.sha256
	$(call run_stage,$(TOP_BUILD),hold_report,CORNER=fast $(TOP_ENV) $(OPENROAD) flow/scripts/hold_report.tcl)

top-hold-report: $(TOP_BUILD)/reports/hold_fast.txt

# ----------------------------------------------------------------
# Scan shift through the top and the tiles
# ----------------------------------------------------------------

# Chains 0 to 7 run through the top's clk flops and one tile each, chain
# 8 through the cfg_clk flops. The final netlists are used where they
# exist, the placed ones otherwise, and Verilator runs the 250,000 cells.
TOP_SCAN_NETLIST  = $(firstword $(wildcard $(TOP_FINAL).v) $(TOP_BUILD)/3_place.v)
TILE_SCAN_NETLIST = $(firstword $(wildcard $(TILE_FINAL).v) $(TILE_BUILD)/3_place.v)

top-scan:
	SCAN_SIMULATOR=verilator SCAN_THREADS=$(THREADS) SCAN_BUILD=build/scan_top \
	  SCAN_CLOCKS="clk cfg_clk" SCAN_RESETS="rst_n cfg_rst_n" \
	  SCAN_EXTRA="$(TILE_SCAN_NETLIST) rtl/macros/fakeregfile_64x64.sv" \
	  tests/scan/run.sh $(TOP_SCAN_NETLIST) corr_top
