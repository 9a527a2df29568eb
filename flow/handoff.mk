# ----------------------------------------------------------------
# handoff.mk
# Release views of both levels for chip integration
# ----------------------------------------------------------------

# Included from the root Makefile after checks.mk, whose check_stamp
# rule and STA command it uses.

.PHONY: handoff

RELEASE_NUMBER ?= 1.0.1
LEVELS         ?= corr_tile corr_top
PYTHON_EXE     ?= python3

HANDOFF_BUILD   := build/handoff
HANDOFF_CHECK   := build/handoff_check
HANDOFF_SDC     := build/handoff_sdc
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_JOBS    ?= 3
HANDOFF_READ    := scripts/handoff_read.tcl flow/scripts/platform.tcl flow/scripts/clock_gate_liberty.tcl

ifneq ($(filter-out corr_tile corr_top,$(LEVELS)),)
  $(error LEVELS holds $(filter-out corr_tile corr_top,$(LEVELS)), not corr_tile or corr_top)
endif

# The top's timing session reads the tile's collected Liberty.
ifneq ($(filter corr_top,$(LEVELS)),)
  ifeq ($(filter corr_tile,$(LEVELS)),)
    $(error LEVELS holds corr_top without corr_tile)
  endif
endif

# ----------------------------------------------------------------
# Views
# ----------------------------------------------------------------

# $(1) level: level:stage:folder:built file of each view
handoff_views = $(1):6_gds:gds:build/$(1)/final/$(1).gds \
  $(1):abstract:lef:build/$(1)/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1):timing_model_$(corner):lib:build/$(1)/views/$(1)_$(corner).lib) \
  $(1):6_final:netlist:build/$(1)/final/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1):6_final:spef:build/$(1)/final/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(1):write_sdc:sdc:$(HANDOFF_SDC)/$(1)_$(mode)_$(corner).sdc))

HANDOFF_ENTRIES := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))
HANDOFF_SOURCES := $(foreach entry,$(HANDOFF_ENTRIES),$(lastword $(subst :, ,$(entry))))

# ----------------------------------------------------------------
# Constraints as the chip reads them
# ----------------------------------------------------------------

# Each level, mode and corner gets one SDC, written by OpenROAD from the
# final database with that corner's parasitics and the tree built. The
# flow's SDC finds the port budgets' reference register with the sign-off
# helper at each corner, so the written file names that register's clock
# pin, sets the clocks propagated and reads no other file. Its header
# names the commit and release, which are hashed with the inputs.

# $(1) level, $(2) corner: the built files that the writing session reads
handoff_sdc_inputs = build/$(1)/final/$(1).odb build/$(1)/final/$(1)_$(2).spef \
  $(sort $(wildcard constraints/$(1)_*.sdc)) /opt/signoff/sdc.tcl \
  $(if $(filter corr_top,$(1)),build/corr_tile/views/corr_tile_$(2).lib build/corr_tile/views/corr_tile.lef) \
  flow/$(1)/design.tcl flow/scripts/load.tcl flow/scripts/platform.tcl flow/scripts/handoff_sdc.tcl \
  flow/scripts/clock_gate_liberty.tcl

handoff_sdc_env = $(if $(filter corr_top,$(1)),$(TOP_ENV),$(TILE_ENV))

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)_$(2)_$(3).sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call handoff_sdc_inputs,$(1),$(3)); \
	  echo "release $(RELEASE_NUMBER) commit $$$$(git rev-parse HEAD)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_SDC)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC)/$(1)_$(2)_$(3).sha256
	$$(call run_stage,$(HANDOFF_SDC),$(1)_$(2)_$(3),MODE=$(2) CORNER=$(3) RELEASE_NUMBER=$(RELEASE_NUMBER) \
	  OUTPUT=$$@ $(call handoff_sdc_env,$(1)) $$(OPENROAD) flow/scripts/handoff_sdc.tcl)
endef

HANDOFF_SDC_FILES := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/$(level)_$(mode)_$(corner).sdc)))

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------
# Collection and manifest
# ----------------------------------------------------------------

# The built views are hashed rather than made prerequisites, so that the
# hand-off collects what was built and never starts a level's flow. The
# commit is hashed with them, since the manifest records it.
$(HANDOFF_CHECK)/views.sha256: FORCE
	@mkdir -p $(@D)
	@missing=""; \
	  for file in $(HANDOFF_SOURCES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "HANDOFF FAIL missing:$$missing"; exit 1; fi
	@{ sha256sum $(HANDOFF_SOURCES) scripts/handoff_manifest.py; \
	  echo "release $(RELEASE_NUMBER) commit $$(git rev-parse HEAD) $$(git status --porcelain | wc -l)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_BUILD)/MANIFEST: $(HANDOFF_CHECK)/views.sha256
	$(PYTHON_EXE) scripts/handoff_manifest.py collect --handoff $(HANDOFF_BUILD) \
	  --release $(RELEASE_NUMBER) $(HANDOFF_ENTRIES)

# ----------------------------------------------------------------
# Read checks
# ----------------------------------------------------------------

# A read is named kind.level or kind.level.corner. A read that passed
# keeps its verdict line in its .pass file, one that failed in .fail.
read_level  = $(word 1,$(subst ., ,$(1)))
read_corner = $(word 2,$(subst ., ,$(1)))

# $(1) read name, $(2) command
define handoff_verdict
	@rm -f $(HANDOFF_CHECK)/$(1).pass $(HANDOFF_CHECK)/$(1).fail
	@mkdir -p $(HANDOFF_CHECK)/logs $(HANDOFF_CHECK)/reports
	@log=$(HANDOFF_CHECK)/logs/$(1).log; status=0; \
	  $(2) > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^READ (PASS|FAIL) ' $$log | tail -n 1 || true); \
	  if [ $$status != 0 ] && [[ $$verdict != "READ FAIL "* ]]; then \
	    verdict="READ FAIL $(1): exit $$status, no verdict of its own, see $$log"; fi; \
	  if [[ $$verdict == "READ PASS "* ]]; then \
	    echo "$$verdict" > $(HANDOFF_CHECK)/$(1).pass; \
	  else \
	    echo "$${verdict:-READ FAIL $(1): no verdict, see $$log}" | tee $(HANDOFF_CHECK)/$(1).fail; exit 1; fi
endef

# $(1) read name, $(2) level: environment of handoff_read.tcl
handoff_read_env = HANDOFF_DIR=$(HANDOFF_BUILD) SCRATCH_DIR=$(HANDOFF_CHECK) \
  REPORT=$(HANDOFF_CHECK)/reports/$(1).txt LEVEL=$(2)

# Liberty alone

$(HANDOFF_CHECK)/liberty.%.sha256: FORCE
	$(call check_stamp,$(HANDOFF_BUILD)/$(call read_level,$*)/lib/$(call read_level,$*)_$(call read_corner,$*).lib \
	  $(HANDOFF_READ))

$(HANDOFF_CHECK)/liberty.%.pass: $(HANDOFF_CHECK)/liberty.%.sha256
	$(call handoff_verdict,liberty.$*,READ_KIND=liberty $(call handoff_read_env,liberty.$*,$(call read_level,$*)) \
	  VIEW=$(call read_level,$*)_$(call read_corner,$*).lib $(STA) scripts/handoff_read.tcl)

# LEF alone, in OpenROAD

$(HANDOFF_CHECK)/lef.%.sha256: FORCE
	$(call check_stamp,$(HANDOFF_BUILD)/$*/lef/$*.lef $(HANDOFF_READ))

$(HANDOFF_CHECK)/lef.%.pass: $(HANDOFF_CHECK)/lef.%.sha256
	$(call handoff_verdict,lef.$*,READ_KIND=lef $(call handoff_read_env,lef.$*,$*) \
	  VIEW=$*.lef $(OPENROAD) scripts/handoff_read.tcl)

# GDS alone, in KLayout

$(HANDOFF_CHECK)/gds.%.sha256: FORCE
	$(call check_stamp,$(HANDOFF_BUILD)/$*/gds/$*.gds scripts/handoff_manifest.py)

$(HANDOFF_CHECK)/gds.%.pass: $(HANDOFF_CHECK)/gds.%.sha256
	$(call handoff_verdict,gds.$*,$(PYTHON_EXE) scripts/handoff_manifest.py read-gds --design $* \
	  --report $(HANDOFF_CHECK)/reports/gds.$*.txt $(HANDOFF_BUILD)/$*/gds/$*.gds)

# Timing session of one mode and corner on the hand-off SDC alone

# A session is named session.level.mode.corner.
session_level  = $(word 1,$(subst ., ,$(1)))
session_mode   = $(word 2,$(subst ., ,$(1)))
session_corner = $(word 3,$(subst ., ,$(1)))

# $(1) level, $(2) mode, $(3) corner: every file that the session reads
session_files = $(HANDOFF_BUILD)/$(1)/netlist/$(1).v $(HANDOFF_BUILD)/$(1)/spef/$(1)_$(3).spef \
  $(HANDOFF_BUILD)/$(1)/sdc/$(1)_$(2)_$(3).sdc \
  $(if $(filter corr_top,$(1)),$(HANDOFF_BUILD)/corr_tile/lib/corr_tile_$(3).lib) \
  $(SIGNOFF_OUT)/$(1)/report.json flow/$(1)/design.tcl $(HANDOFF_READ)

$(HANDOFF_CHECK)/session.%.sha256: FORCE
	$(call check_stamp,$(call session_files,$(call session_level,$*),$(call session_mode,$*),$(call session_corner,$*)))

$(HANDOFF_CHECK)/session.%.pass: $(HANDOFF_CHECK)/session.%.sha256
	$(call handoff_verdict,session.$*,READ_KIND=session $(call handoff_read_env,session.$*,$(call session_level,$*)) \
	  MODE=$(call session_mode,$*) CORNER=$(call session_corner,$*) \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/$(call session_level,$*)/report.json $(STA) scripts/handoff_read.tcl)

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------

HANDOFF_READS := $(foreach level,$(LEVELS),gds.$(level) lef.$(level) \
  $(foreach corner,$(HANDOFF_CORNERS),liberty.$(level).$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),session.$(level).$(mode).$(corner))))

# Every read runs, so that one failure does not hide the others.
handoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) $(HANDOFF_SDC_FILES)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_BUILD)/MANIFEST
	@mkdir -p $(HANDOFF_CHECK)/logs
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_JOBS) \
	    $(foreach read,$(HANDOFF_READS),$(HANDOFF_CHECK)/$(read).pass) > $(HANDOFF_CHECK)/logs/reads.log 2>&1 \
	    || status=$$?; \
	  failed=""; \
	  for read in $(HANDOFF_READS); do \
	    if [ -f $(HANDOFF_CHECK)/$$read.pass ]; then cat $(HANDOFF_CHECK)/$$read.pass; \
	    elif [ -f $(HANDOFF_CHECK)/$$read.fail ]; then cat $(HANDOFF_CHECK)/$$read.fail; failed="$$failed $$read"; \
	    else echo "READ FAIL $$read: did not run, see $(HANDOFF_CHECK)/logs/reads.log"; failed="$$failed $$read"; fi; \
	  done; \
	  files=$$(( $$(wc -l < $(HANDOFF_BUILD)/MANIFEST) - 1 )); \
	  if [ $$status != 0 ] || [ -n "$$failed" ]; then echo "HANDOFF FAIL $$files files, reads failed:$$failed"; exit 1; fi; \
	  echo "HANDOFF PASS $$files files"
