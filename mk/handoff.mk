# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels for chip integration
# ----------------------------------------------------------------------------

ifeq ($(filter tools/pnr_top.mk,$(MAKEFILE_LIST)),)
include tools/pnr_top.mk
endif

HANDOFF_DIR         ?= build/handoff
HANDOFF_WORK         = $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF     ?= build/signoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_LEVELS      := sf_slice mekong_sf
HANDOFF_MODES       := func shift capture bist
HANDOFF_CORNERS     := slow fast
HANDOFF_PLATFORM     = $(ORFS_HOME)/platforms/asap7

# Corner names in sign-off and in the platform's library lists
HANDOFF_SIGNOFF_CORNER_slow := SS
HANDOFF_SIGNOFF_CORNER_fast := FF
HANDOFF_LIBRARY_CORNER_slow := WC
HANDOFF_LIBRARY_CORNER_fast := BC

# ============================================================================
# Inputs
# ============================================================================

# Every input can be overridden on make's command line.
HANDOFF_DB_sf_slice       ?= $(SLICE_RESULTS)/6_final.odb
HANDOFF_DEF_sf_slice      ?= $(SLICE_RESULTS)/6_final.def
HANDOFF_GDS_sf_slice      ?= $(SLICE_RESULTS)/6_final.gds
HANDOFF_NETLIST_sf_slice  ?= $(SLICE_RESULTS)/6_final.v
HANDOFF_SCAN_sf_slice     ?= $(SLICE_WORK)/scan_chains.json
HANDOFF_LEF_sf_slice      ?= $(SLICE_VIEWS)/sf_slice.lef
HANDOFF_LIB_sf_slice_slow ?= $(SLICE_VIEWS)/sf_slice_slow.lib
HANDOFF_LIB_sf_slice_fast ?= $(SLICE_VIEWS)/sf_slice_fast.lib

HANDOFF_DB_mekong_sf      ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_DEF_mekong_sf     ?= $(TOP_RESULTS)/6_final.def
HANDOFF_GDS_mekong_sf     ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_NETLIST_mekong_sf ?= $(TOP_RESULTS)/6_final.v
HANDOFF_SCAN_mekong_sf    ?= $(TOP_WORK)/scan_chains.json

# The top's GDS must hold the routed slices, not their outlines.
HANDOFF_MERGED_sf_slice   :=
HANDOFF_MERGED_mekong_sf  := sf_slice=8

# Each gathered file and its source, for the manifest
HANDOFF_FILES    :=
HANDOFF_MANIFEST :=

# ============================================================================
# Both levels
# ============================================================================

# Sign-off's parasitics are taken when they are newer than the DEF that it
# reads, and otherwise the level's final database is extracted.
handoff_signoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(2)).spef
handoff_spef_source = $(if $(shell [ -s $(call handoff_signoff_spef,$(1),$(2)) ] \
  && [ $(call handoff_signoff_spef,$(1),$(2)) -nt $(HANDOFF_DEF_$(1)) ] && echo fresh), \
  $(call handoff_signoff_spef,$(1),$(2)),$(HANDOFF_WORK)/$(1).spef)

define handoff_level
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt
HANDOFF_MANIFEST += $(HANDOFF_DIR)/$(1)/$(1).gds=$(HANDOFF_GDS_$(1)) \
  $(HANDOFF_DIR)/$(1)/$(1).v=$(HANDOFF_NETLIST_$(1)) \
  $(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt=$(HANDOFF_SCAN_$(1))

# The flow writes the GDS after the database, so an older GDS means that the
# level is being rebuilt.
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1)) $(HANDOFF_DB_$(1)) handoff/gds_check.py
	mkdir -p $$(@D)
	[ $$< -nt $(HANDOFF_DB_$(1)) ] || { echo "$$< is older than $(HANDOFF_DB_$(1))"; exit 1; }
	python3 handoff/gds_check.py $$< $(1) $(HANDOFF_MERGED_$(1))
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_NETLIST_$(1))
	mkdir -p $$(@D)
	grep -q '^module $(1) *(' $$< || { echo "$$< holds no module $(1)"; exit 1; }
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt: $(HANDOFF_SCAN_$(1)) handoff/scan_chains.tcl
	mkdir -p $$(@D)
	tclsh handoff/scan_chains.tcl $$< $$@

# One extraction serves both corners, because the platform's rules hold a
# single RC corner.
$(HANDOFF_WORK)/$(1).spef: $(HANDOFF_DB_$(1)) handoff/extract.tcl
	mkdir -p $$(@D)
	ODB=$$< SPEF=$$@.part PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_THREADS) handoff/extract.tcl \
	  > $(HANDOFF_WORK)/$(1)_extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_extract.log; exit 1; }
	grep -q '^\*DESIGN "$(1)"' $$@.part
	mv $$@.part $$@
endef

define handoff_spef
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef
HANDOFF_MANIFEST += $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef=$(strip $(call handoff_spef_source,$(1),$(2)))

$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(strip $(call handoff_spef_source,$(1),$(2)))
	mkdir -p $$(@D)
	cp $$< $$@
endef

# Each mode's SDC with the files that it sources written in. Sign-off's
# procedure for the mean clock arrival is left out, so every budget counts from
# the clock edge.
define handoff_sdc
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
HANDOFF_MANIFEST += $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc=$(HANDOFF_CONSTRAINTS)/$(1)/$(2).sdc

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_CONSTRAINTS)/$(1)/$(2).sdc $(wildcard $(HANDOFF_CONSTRAINTS)/$(1)/*.sdc)
	$$(call expand_sdc,$(HANDOFF_CONSTRAINTS)/$(1),$(2).sdc,)
	sed -i -e 's|^source /opt/signoff/sdc.tcl$$$$|# In this copy every budget counts from the clock edge.|' \
	  -e 's|\[at_mean_arrival \([a-z_]*\)\]|[list -clock \1]|g' $$@
	! grep -n '^ *source \|at_mean_arrival\|/opt/' $$@ || { rm -f $$@; exit 1; }
	grep -q '^create_clock' $$@ || { rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_spef,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc,$(level),$(mode)))))

# ============================================================================
# Slice views
# ============================================================================

HANDOFF_FILES += $(HANDOFF_DIR)/sf_slice/sf_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sf_slice/sf_slice_$(corner).lib)
HANDOFF_MANIFEST += $(HANDOFF_DIR)/sf_slice/sf_slice.lef=$(HANDOFF_LEF_sf_slice) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_DIR)/sf_slice/sf_slice_$(corner).lib=$(HANDOFF_LIB_sf_slice_$(corner)))

$(HANDOFF_DIR)/sf_slice/sf_slice.lef: $(HANDOFF_LEF_sf_slice)
	mkdir -p $(@D)
	grep -q '^MACRO sf_slice$$' $< || { echo "$< holds no MACRO sf_slice"; exit 1; }
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sf_slice/sf_slice_$(corner).lib): \
$(HANDOFF_DIR)/sf_slice/sf_slice_%.lib: $(HANDOFF_LIB_sf_slice_slow) $(HANDOFF_LIB_sf_slice_fast)
	mkdir -p $(@D)
	grep -Eq 'cell *\( *"?sf_slice"? *\)' $(HANDOFF_LIB_sf_slice_$*) \
	  || { echo "$(HANDOFF_LIB_sf_slice_$*) holds no cell sf_slice"; exit 1; }
	cp $(HANDOFF_LIB_sf_slice_$*) $@

# ============================================================================
# Top views
# ============================================================================

# Written from the top's final database, one session a corner, against the
# slice's views of the same corner and from constraints without the input
# drivers. The slow corner's session also writes the abstract. The session
# writes and deletes a parasitics file beside its Liberty, so the Liberty is
# written in the work folder, away from the gathered SPEF.
HANDOFF_TOP_VIEW_SDC = $(HANDOFF_WORK)/mekong_sf_views.sdc

$(HANDOFF_TOP_VIEW_SDC): $(HANDOFF_CONSTRAINTS)/mekong_sf/flow.sdc $(wildcard $(HANDOFF_CONSTRAINTS)/mekong_sf/*.sdc)
	$(call expand_sdc,$(HANDOFF_CONSTRAINTS)/mekong_sf,flow.sdc,drivers.sdc)
	grep -q create_clock $@
	! grep -q set_driving_cell $@

HANDOFF_FILES += $(HANDOFF_DIR)/mekong_sf/mekong_sf.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mekong_sf/mekong_sf_$(corner).lib)
HANDOFF_MANIFEST += $(HANDOFF_DIR)/mekong_sf/mekong_sf.lef=$(HANDOFF_DB_mekong_sf) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_DIR)/mekong_sf/mekong_sf_$(corner).lib=$(HANDOFF_DB_mekong_sf))

define handoff_top_view
$(2) &: $(HANDOFF_DB_mekong_sf) $(HANDOFF_TOP_VIEW_SDC) $(HANDOFF_DIR)/sf_slice/sf_slice_$(1).lib
	mkdir -p $(HANDOFF_DIR)/mekong_sf $(HANDOFF_WORK)
	libs="$$$$($$(TOP_ORFS) print-$(HANDOFF_LIBRARY_CORNER_$(1))_NLDM_LIB_FILES | sed 's/^[^:]*: *//')"; \
	ODB=$(HANDOFF_DB_mekong_sf) SDC=$(HANDOFF_TOP_VIEW_SDC) \
	  LIBS="$$$$libs $(HANDOFF_DIR)/sf_slice/sf_slice_$(1).lib" \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYER_PARASITICS_FILE=flow/mekong_sf/setrc.tcl \
	  LIBRARY=mekong_sf_$(1) LIBERTY=$(HANDOFF_WORK)/mekong_sf_$(1).lib \
	  ABSTRACT=$(filter %.lef,$(2)) \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_THREADS) flow/common/views.tcl \
	  > $(HANDOFF_WORK)/mekong_sf_$(1)_views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/mekong_sf_$(1)_views.log; rm -f $(2); exit 1; }
	grep -Eq 'cell *\( *"?mekong_sf"? *\)' $(HANDOFF_WORK)/mekong_sf_$(1).lib || { rm -f $(2); exit 1; }
	mv $(HANDOFF_WORK)/mekong_sf_$(1).lib $(HANDOFF_DIR)/mekong_sf/mekong_sf_$(1).lib
endef

$(eval $(call handoff_top_view,slow,$(HANDOFF_DIR)/mekong_sf/mekong_sf_slow.lib $(HANDOFF_DIR)/mekong_sf/mekong_sf.lef))
$(eval $(call handoff_top_view,fast,$(HANDOFF_DIR)/mekong_sf/mekong_sf_fast.lib))

# ============================================================================
# Instrument and TAP descriptions
# ============================================================================

HANDOFF_DESCRIPTIONS := mekong_sf.icl mekong_sf.pdl tap_instructions.rst

HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/mekong_sf/,$(HANDOFF_DESCRIPTIONS))
HANDOFF_MANIFEST += $(foreach name,$(HANDOFF_DESCRIPTIONS),$(HANDOFF_DIR)/mekong_sf/$(name)=handoff/$(name))

$(addprefix $(HANDOFF_DIR)/mekong_sf/,$(HANDOFF_DESCRIPTIONS)): $(HANDOFF_DIR)/mekong_sf/%: handoff/%
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Hand-off
# ============================================================================

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	@rm -f $(HANDOFF_DIR)/MANIFEST.txt
	@printf '%-36s %12s  %s\n' File Bytes Source > $(HANDOFF_DIR)/MANIFEST.part
	@for pair in $(HANDOFF_MANIFEST); do \
	  file=$${pair%%=*}; source=$${pair#*=}; \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	  printf '%-36s %12s  %s\n' $${file#$(HANDOFF_DIR)/} $$(stat -c %s $$file) $${source#$(CURDIR)/} \
	    >> $(HANDOFF_DIR)/MANIFEST.part; \
	done
	@mv $(HANDOFF_DIR)/MANIFEST.part $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
