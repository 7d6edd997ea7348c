# ----------------------------------------------------------------------------
# Makefile  Build, checks, sign-off and hand-off of mekong-sf
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr_top.mk
include mk/model.mk
include mk/checks.mk
include mk/handoff.mk
include mk/unit.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
# Flags of the whole runs, for example --release or --record
SIGNOFF_FLAGS ?=
CI_MUTANT_JOBS ?= 8
SIGNOFF_OUT  := build/signoff

.PHONY: all ci ci-bench ci-flow ci-place ci-early signoff signoff-slice signoff-top handoff

# ============================================================================
# Full build
# ============================================================================

# Both levels to GDS, the slice first because the top reads its views.
# Each stage starts from the database that the one before it saved.
SLICE_STEPS := slice-place slice-cts slice-grt slice-route slice-finish slice-views
TOP_STEPS   := top-place top-cts top-grt top-route top-finish

all:
	for step in $(SLICE_STEPS) $(TOP_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

# ============================================================================
# Continuous integration
# ============================================================================

# Bench, mutants and the rules of the configuration at both levels, the
# slice through placement with its floorplan check, equivalence of the RTL
# with the synthesized netlist and of that with the placed one, the early
# checks of both levels, and the unit benches.
ci: ci-bench ci-flow ci-early unit

# The slice is tested where it stands in the top's bench, so its mutants
# and coverage are drawn and measured at the top, over every module.
ci-bench:
	$(SIGNOFF) run signoff/sf_slice.toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci.sf_slice
	$(SIGNOFF) run signoff/mekong_sf.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_MUTANT_JOBS) --out $(SIGNOFF_OUT)/ci.mekong_sf

ci-flow: ci-place
	$(MAKE) slice-report slice-check
	$(MAKE) eq-slice eq-slice-scan

ci-place:
	$(MAKE) slice-place

ci-early: ci-place synth-top
	$(SIGNOFF) run signoff/sf_slice.toml --early $(SLICE_RESULTS)/3_place.def \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early.sf_slice
	$(SIGNOFF) run signoff/mekong_sf.toml --early $(SYNTH_DIR)/mekong_sf/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early.mekong_sf

# ============================================================================
# Sign-off
# ============================================================================

# One whole run at a time: the slice, whose pass the top's levels check
# needs, then the top, then the project's own checks.
signoff: all
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) checks

signoff-slice:
	$(SIGNOFF) run signoff/sf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/mekong_sf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
