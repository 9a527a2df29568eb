# ----------------------------------------------------------------
# signoff.mk
# Full build to GDS, sign-off runs and own checks
# ----------------------------------------------------------------

# Included from the root Makefile after both levels' flows.

.PHONY: signoff signoff-tile signoff-tile-run signoff-top signoff-own signoff-top-flow signoff-hashes

SIGNOFF_OUT := build/signoff

# RELEASE=1 applies the release bars, at which nothing may be open.
# RECORD=1 writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# A release compares its figures with the record, so signoff refuses to
# write the record in the same run. The combination is stopped here,
# before hours of layout, rather than at the first sign-off.
ifeq ($(RELEASE)$(RECORD),11)
$(error RELEASE=1 and RECORD=1 cannot be combined: record in a run of its own, commit runs/signoff.csv, then run the release)
endif

# The tile's sign-off runs beside the top's flow, on the cores that the
# flow leaves free.
SIGNOFF_TILE_THREADS ?= 6

# $(1) level, $(2) cores
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	status=0; signoff run -j $(2) $(SIGNOFF_FLAGS) signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) \
	  > $(SIGNOFF_OUT)/$(1).log 2>&1 || status=$$?; \
	  tail -n 3 $(SIGNOFF_OUT)/$(1).log; exit $$status
endef

# ----------------------------------------------------------------
# Levels
# ----------------------------------------------------------------

signoff-tile: tile-gds tile-views
	$(call signoff_level,corr_tile,$(SIGNOFF_TILE_THREADS))

# The whole run's tile sign-off names no prerequisite. Beside the top's
# flow, a second make would test the tile's stage hashes at the same time
# and race it for their files.
signoff-tile-run:
	$(call signoff_level,corr_tile,$(SIGNOFF_TILE_THREADS))

signoff-top-flow: top-gds top-views top-image-routed top-hold-report

# The top's run is made alone: beside the flat timing sessions, one was
# stopped by the kernel for want of memory.
signoff-top: top-gds top-views
	$(call signoff_level,corr_top,$(THREADS))

# Two at a time: the scan simulation of the top beside the rest.
signoff-own: top-scan xcheck xcheck-netlist tile-scan flat-timing clock-report cell-report

# ----------------------------------------------------------------
# Layout hashes
# ----------------------------------------------------------------

# The sha256 of every stage's output, in stage order, lets another build
# be compared with this one stage by stage. The final DEF and GDS of each
# level are printed as well.
SIGNOFF_HASHES := $(SIGNOFF_OUT)/stage_hashes.txt

signoff-hashes:
	@mkdir -p $(SIGNOFF_OUT)
	@for level in corr_tile corr_top; do \
	  find build/$$level build/$$level/final -maxdepth 1 -type f \
	    \( -name '*.v' -o -name '*.odb' -o -name '*.def' -o -name '*.spef' -o -name '*.gds' \) | sort; \
	  done | xargs -r sha256sum > $(SIGNOFF_HASHES)
	@for file in $(foreach level,corr_tile corr_top,build/$(level)/final/$(level).def build/$(level)/final/$(level).gds); do \
	  grep -E "  $$file$$" $(SIGNOFF_HASHES) || { echo "signoff-hashes: $$file missing"; exit 1; }; done

# ----------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------

# Phases: the tile to its views; the tile's sign-off beside the top's
# flow; the own checks; the top's sign-off alone; the hand-off; the
# layout hashes. A failed target does not stop the later phases that can
# still run, but fails the whole run. Each phase's wall time goes to
# phases.txt.
SIGNOFF_SUBMAKE = $(MAKE) --no-print-directory THREADS=$(THREADS) RELEASE=$(RELEASE) RECORD=$(RECORD)

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/phases.txt
	@failed=""; \
	  phase() { echo "$$1 $$(( $$(date +%s) - $$2 )) s" >> $(SIGNOFF_OUT)/phases.txt; }; \
	  start=$$(date +%s); \
	  $(SIGNOFF_SUBMAKE) tile-gds tile-views tile-image-routed || failed="$$failed tile-flow"; \
	  phase tile-flow $$start; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  start=$$(date +%s); \
	  $(SIGNOFF_SUBMAKE) signoff-tile-run > $(SIGNOFF_OUT)/signoff-tile.make.log 2>&1 & tile_job=$$!; \
	  $(SIGNOFF_SUBMAKE) signoff-top-flow || failed="$$failed top-flow"; \
	  wait $$tile_job || failed="$$failed signoff-tile"; \
	  cat $(SIGNOFF_OUT)/signoff-tile.make.log; \
	  phase tile-signoff-and-top-flow $$start; \
	  start=$$(date +%s); \
	  $(SIGNOFF_SUBMAKE) -k -j 2 signoff-own || failed="$$failed signoff-own"; \
	  phase own-checks $$start; \
	  start=$$(date +%s); \
	  $(SIGNOFF_SUBMAKE) signoff-top || failed="$$failed signoff-top"; \
	  phase top-signoff $$start; \
	  start=$$(date +%s); \
	  $(SIGNOFF_SUBMAKE) handoff || failed="$$failed handoff"; \
	  phase handoff $$start; \
	  $(SIGNOFF_SUBMAKE) signoff-hashes || failed="$$failed signoff-hashes"; \
	  cat $(SIGNOFF_OUT)/phases.txt; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every target passed"
