# ----------------------------------------------------------------------------
# top.mk  Top-level folders, constraints and picture
# ----------------------------------------------------------------------------

ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

TOP_WORK    ?= $(CURDIR)/build/flow/mekong_sf
TOP_RESULTS  = $(TOP_WORK)/results/asap7/mekong_sf/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/mekong_sf/base
TOP_SDC     ?= $(TOP_WORK)/flow.sdc
TOP_PICTURE_WIDTH ?= 300

# The slice enters the top by these views and its chain description.
SLICE_VIEWS            ?= build/views/sf_slice
SLICE_VIEW_SDC          = $(SLICE_VIEWS)/views.sdc
SLICE_SCAN_DESCRIPTION ?= $(SLICE_WORK)/scan_chains.json

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The flow copies an SDC away from constraints/, so a level's flow.sdc is
# written out with the files that it sources, but for those named in $(3).
define expand_sdc
	mkdir -p $(@D)
	awk -v folder=$(1) -v skip="$(3)" '/^source \[file join \$$constraints / { \
	    name = $$NF; sub(/\]$$/, "", name); \
	    if (index(" " skip " ", " " name " ")) next; \
	    file = folder "/" name; \
	    if ((getline line < file) <= 0) { print "no " file > "/dev/stderr"; exit 1 } \
	    do print line; while ((getline line < file) > 0); close(file); next } { print }' \
	  $(1)/$(2) > $@
endef

$(TOP_SDC): constraints/mekong_sf/flow.sdc $(wildcard constraints/mekong_sf/*.sdc)
	$(call expand_sdc,constraints/mekong_sf,flow.sdc,)
	grep -q create_clock $@

# The timing views leave out the driving cells, which a model would count
# into every arc.
$(SLICE_VIEW_SDC): constraints/sf_slice/flow.sdc $(wildcard constraints/sf_slice/*.sdc)
	$(call expand_sdc,constraints/sf_slice,flow.sdc,drivers.sdc)
	grep -q create_clock $@
	! grep -q set_driving_cell $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
.PHONY: top-picture top-picture-routed

top-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/3_place.def \
	  LEFS="$(SLICE_LEFS) $(SLICE_VIEWS)/sf_slice.lef" \
	  IMAGE=runs/mekong_sf_placed.png IMAGE_WIDTH=$(TOP_PICTURE_WIDTH) \
	  $(PICTURE_EXE) -no_init -threads 4 -exit flow/mekong_sf/picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1

# The routed picture also shows the top's own wiring on M7, which crosses
# the slices, and on M5 and M6 in the spine.
top-picture-routed:
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/6_final.def \
	  LEFS="$(SLICE_LEFS) $(SLICE_VIEWS)/sf_slice.lef" SHOW_LAYERS="M5 M6 M7" \
	  IMAGE=runs/mekong_sf_routed.png IMAGE_WIDTH=$(TOP_PICTURE_WIDTH) \
	  $(PICTURE_EXE) -no_init -threads 4 -exit flow/mekong_sf/picture.tcl \
	  > $(TOP_LOGS)/picture_routed.log 2>&1
	convert runs/mekong_sf_routed.png -colors 32 runs/mekong_sf_routed.png
