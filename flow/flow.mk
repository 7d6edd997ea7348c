# ----------------------------------------------------------------------------
# flow.mk  Layout folders, pictures and floorplan checks
# ----------------------------------------------------------------------------

ifndef FLOW_MK
FLOW_MK := 1

PICTURE_EXE ?= openroad
ORFS_HOME   ?= $(or $(FLOW_HOME),/opt/orfs/flow)
ASAP7_LEF   := $(ORFS_HOME)/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
SLICE_WORK    ?= $(CURDIR)/build/flow/sf_slice
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/sf_slice/base
SLICE_LOGS     = $(SLICE_WORK)/logs/asap7/sf_slice/base
SLICE_PICTURE_WIDTH ?= 700

SLICE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x128.lef

SLICE_CHECK = LEFS="$(SLICE_LEFS)" CONFIG=flow/sf_slice/config.mk \
  SCAN_DESCRIPTION=$(SLICE_WORK)/scan_chains.json \
  $(PICTURE_EXE) -no_init -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: slice-picture slice-picture-routed slice-check slice-check-bad slice-check-lanes

# The picture is drawn large enough for the cells to show, then cut to a few
# colours to keep the file small.
slice-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_RESULTS)/3_place.def LEFS="$(SLICE_LEFS)" \
	  IMAGE=runs/sf_slice_placed.png IMAGE_WIDTH=$(SLICE_PICTURE_WIDTH) \
	  $(PICTURE_EXE) -no_init -threads 4 -exit flow/common/picture.tcl \
	  > $(SLICE_LOGS)/picture.log 2>&1
	convert runs/sf_slice_placed.png -colors 16 runs/sf_slice_placed.png

slice-picture-routed:
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_RESULTS)/6_final.def LEFS="$(SLICE_LEFS)" \
	  IMAGE=runs/sf_slice_routed.png IMAGE_WIDTH=$(SLICE_PICTURE_WIDTH) \
	  $(PICTURE_EXE) -no_init -threads 4 -exit flow/common/picture.tcl \
	  > $(SLICE_LOGS)/picture_routed.log 2>&1
	convert runs/sf_slice_routed.png -colors 16 runs/sf_slice_routed.png

slice-check:
	DEF=$(SLICE_RESULTS)/3_place.def $(SLICE_CHECK)

# Each lane_out of the slow view drives the lane_in of the same bit, as in
# the stacked slices, and must stay within that pin's slew limit.
slice-check-lanes:
	python3 flow/sf_slice/check_lanes.py $(SLICE_VIEWS)/sf_slice_slow.lib

# The check must fail on a copy of the placed slice whose lane_out[5] is
# moved one track east and whose RAM of bank 0, pair 1 faces away from its
# channel.
slice-check-bad:
	awk '/^    - lane_out\[5\] \+ NET/ { lane = 1 } \
	  lane && /\+ FIXED \(/ { $$4 = $$4 + 48; lane = 0 } \
	  /g_bank\\\[0\\\]\.g_pair\\\[1\\\]\.u_ram\.u_macro fakeram/ { sub(/ N ;$$/, " FN ;") } \
	  { print }' $(SLICE_RESULTS)/3_place.def > $(SLICE_WORK)/check_bad.def
	! DEF=$(SLICE_WORK)/check_bad.def $(SLICE_CHECK) > $(SLICE_WORK)/check_bad.log 2>&1
	grep -q "^FAIL pins/lanes" $(SLICE_WORK)/check_bad.log
	grep -q "^FAIL rams/bank0/pair1/orientation" $(SLICE_WORK)/check_bad.log
	grep "^FAIL\|passed" $(SLICE_WORK)/check_bad.log

endif
