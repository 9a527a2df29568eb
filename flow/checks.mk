# ----------------------------------------------------------------
# checks.mk
# Flat timing, clock and cell checks of both levels
# ----------------------------------------------------------------

# Included from the root Makefile, whose run_stage rule, THREADS and
# FORCE target it uses.

.PHONY: flat-timing clock-report cell-report

CHECKS_BUILD   := build/checks
CHECKS_CORNERS := slow typical fast
CHECKS_MODES   := func shift

STA = sta -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

# CHECK_STAGE selects the inputs: final (both levels' final views), tile
# (the tile's final views alone, against its own constraints) or placed
# (the placed top with the final tile, no parasitics and ideal clocks).
# Each input can also be named on the command line.
CHECK_STAGE ?= final

CHECK_TILE_FINAL := build/corr_tile/final/corr_tile
CHECK_TOP_FINAL  := build/corr_top/final/corr_top
CHECK_TOP_PLACED := build/corr_top/3_place.odb

CHECK_TILE_NETLIST  ?= $(CHECK_TILE_FINAL).v
CHECK_TILE_DATABASE ?= $(CHECK_TILE_FINAL).odb
CHECK_TILE_SPEF     ?= $(CHECK_TILE_FINAL)_CORNER.spef

ifeq ($(CHECK_STAGE),final)
  CHECK_TOP_NETLIST  ?= $(CHECK_TOP_FINAL).v
  CHECK_TOP_DATABASE ?= $(CHECK_TOP_FINAL).odb
  CHECK_TOP_SPEF     ?= $(CHECK_TOP_FINAL)_CORNER.spef
  CHECK_CLOCKS       ?= propagated
  CHECK_REPORTS      := $(CHECKS_BUILD)/reports
  CHECK_PREFIX       :=
else ifeq ($(CHECK_STAGE),tile)
  CHECK_TOP_NETLIST  := none
  CHECK_TOP_DATABASE := none
  CHECK_TOP_SPEF     := none
  CHECK_CLOCKS       ?= propagated
  CHECK_REPORTS      := $(CHECKS_BUILD)/reports/tile
  CHECK_PREFIX       := tile_
else ifeq ($(CHECK_STAGE),placed)
  CHECK_TOP_NETLIST  ?= $(CHECKS_BUILD)/netlists/corr_top_placed.v
  CHECK_TOP_DATABASE ?= $(CHECK_TOP_PLACED)
  CHECK_TOP_SPEF     := none
  CHECK_TILE_SPEF    := none
  CHECK_CLOCKS       ?= ideal
  CHECK_REPORTS      := $(CHECKS_BUILD)/reports/placed
  CHECK_PREFIX       := placed_
else
  $(error CHECK_STAGE is $(CHECK_STAGE), not final, tile or placed)
endif

# $(1) corner, $(2) SPEF name with CORNER in it, or none
check_spef = $(subst CORNER,$(1),$(2))

# $(1) corner: environment of one flat session
define check_env
TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  TOP_SPEF_$(1)=$(call check_spef,$(1),$(CHECK_TOP_SPEF)) \
  TILE_SPEF_$(1)=$(call check_spef,$(1),$(CHECK_TILE_SPEF)) \
  CORNER=$(1) REPORT_DIR=$(CHECK_REPORTS)
endef

# $(1) corner: every file that a flat session reads from the project
check_files = $(filter-out none,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
  $(call check_spef,$(1),$(CHECK_TOP_SPEF)) $(call check_spef,$(1),$(CHECK_TILE_SPEF))) \
  flow/scripts/platform.tcl flow/corr_top/design.tcl scripts/flat_design.tcl scripts/check_report.tcl \
  $(sort $(wildcard constraints/corr_*.sdc))

# The views are hashed here rather than made prerequisites, so that a
# check judges what was built and never starts a level's flow. A view
# that is missing stops sha256sum, and with it the check.
define check_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------
# Placed top netlist
# ----------------------------------------------------------------

# The placed netlist keeps the taps, which have no Liberty view.
$(CHECKS_BUILD)/netlists/corr_top_placed.sha256: FORCE
	$(call check_stamp,$(CHECK_TOP_PLACED) scripts/placed_netlist.tcl)

$(CHECKS_BUILD)/netlists/corr_top_placed.v: $(CHECKS_BUILD)/netlists/corr_top_placed.sha256
	$(call run_stage,$(CHECKS_BUILD),placed_netlist,DATABASE=$(CHECK_TOP_PLACED) NETLIST=$@ \
	  $(OPENROAD) scripts/placed_netlist.tcl)

# ----------------------------------------------------------------
# Flat timing, one session for each mode and corner
# ----------------------------------------------------------------

# A .pass file holds the verdict line of a session that passed. The
# reports themselves stay in CHECK_REPORTS whatever the verdict.
FLAT_TIMING_PASSES := $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),\
  $(CHECKS_BUILD)/$(CHECK_PREFIX)flat_timing_$(mode)_$(corner).pass))

$(CHECKS_BUILD)/$(CHECK_PREFIX)flat_timing_%.sha256: FORCE \
    $(if $(filter placed,$(CHECK_STAGE)),$(CHECK_TOP_NETLIST))
	$(call check_stamp,$(call check_files,$(lastword $(subst _, ,$*))) scripts/flat_timing.tcl)

$(CHECKS_BUILD)/$(CHECK_PREFIX)flat_timing_%.pass: $(CHECKS_BUILD)/$(CHECK_PREFIX)flat_timing_%.sha256
	@rm -f $@
	$(call run_stage,$(CHECKS_BUILD),$(CHECK_PREFIX)flat_timing_$*,\
	  $(call check_env,$(lastword $(subst _, ,$*))) MODE=$(firstword $(subst _, ,$*)) \
	  CLOCKS=$(CHECK_CLOCKS) $(STA) scripts/flat_timing.tcl)
	@tail -n 1 $(CHECK_REPORTS)/flat_timing_$*.txt > $@

# Every session runs, so that one miss does not hide the others.
flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(FLAT_TIMING_PASSES)

# ----------------------------------------------------------------
# Clock insertion delay and skew, one session for each corner
# ----------------------------------------------------------------

CLOCK_REPORT_PASSES := $(foreach corner,$(CHECKS_CORNERS),\
  $(CHECKS_BUILD)/$(CHECK_PREFIX)clock_report_$(corner).pass)

$(CHECKS_BUILD)/$(CHECK_PREFIX)clock_report_%.sha256: FORCE \
    $(if $(filter placed,$(CHECK_STAGE)),$(CHECK_TOP_NETLIST))
	$(call check_stamp,$(call check_files,$*) scripts/clock_report.tcl)

$(CHECKS_BUILD)/$(CHECK_PREFIX)clock_report_%.pass: $(CHECKS_BUILD)/$(CHECK_PREFIX)clock_report_%.sha256
	@rm -f $@
	$(call run_stage,$(CHECKS_BUILD),$(CHECK_PREFIX)clock_report_$*,\
	  $(call check_env,$*) $(STA) scripts/clock_report.tcl)
	@tail -n 1 $(CHECK_REPORTS)/clock_report_$*.txt > $@

clock-report:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CLOCK_REPORT_PASSES)

# ----------------------------------------------------------------
# Utilization and threshold flavours
# ----------------------------------------------------------------

$(CHECKS_BUILD)/$(CHECK_PREFIX)cell_report.sha256: FORCE
	$(call check_stamp,$(filter-out none,$(CHECK_TILE_DATABASE) $(CHECK_TOP_DATABASE)) \
	  flow/scripts/platform.tcl flow/corr_top/design.tcl scripts/check_report.tcl scripts/cell_report.tcl)

$(CHECKS_BUILD)/$(CHECK_PREFIX)cell_report.pass: $(CHECKS_BUILD)/$(CHECK_PREFIX)cell_report.sha256
	@rm -f $@
	$(call run_stage,$(CHECKS_BUILD),$(CHECK_PREFIX)cell_report,\
	  TILE_DATABASE=$(CHECK_TILE_DATABASE) TOP_DATABASE=$(CHECK_TOP_DATABASE) \
	  REPORT_DIR=$(CHECK_REPORTS) $(OPENROAD) scripts/cell_report.tcl)
	@tail -n 1 $(CHECK_REPORTS)/cell_report.txt > $@

cell-report: $(CHECKS_BUILD)/$(CHECK_PREFIX)cell_report.pass

# ----------------------------------------------------------------
# Four-state reset check on the synthesized netlists
# ----------------------------------------------------------------

.PHONY: xcheck-netlist

XCHECK_TOP_NETLIST  ?= build/corr_top/1_synth.v
XCHECK_TILE_NETLIST ?= build/corr_tile/1_synth.v

# The netlists are read as built and never made from here, so that the
# check judges the synthesis that ran and starts none of its own.
xcheck-netlist:
	tests/xcheck/run.sh --netlist $(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST)
