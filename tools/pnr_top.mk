# ----------------------------------------------------------------------------
# pnr_top.mk  Top-level layout flow on laypnr with the slice views
# ----------------------------------------------------------------------------

ifeq ($(filter tools/pnr.mk,$(MAKEFILE_LIST)),)
include tools/pnr.mk
endif
ifeq ($(filter flow/mekong_sf/top.mk,$(MAKEFILE_LIST)),)
include flow/mekong_sf/top.mk
endif

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# Written from the slice's routed database, one laypnr session a corner,
# from the slice's flow constraints without the driving cells. The top's
# tree is balanced against the latency of the routed slice tree.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_ODB    = $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_LOGS   = $(SLICE_VIEWS)/logs

# Corner names with the platform's library lists
SLICE_VIEW_CORNERS = slow:WC typical:TC fast:BC

.PHONY: slice-views

slice-views: $(SLICE_VIEWS)/sf_slice.lef

# One recipe writes the abstract and the three timing views.
$(SLICE_VIEWS)/sf_slice.lef: $(SLICE_VIEW_ODB) $(SLICE_VIEW_SDC) flow/common/views.tcl
	mkdir -p $(SLICE_VIEW_LOGS)
	extra_libs="$$($(SLICE_ORFS) print-ADDITIONAL_LIBS | sed 's/^[^:]*: *//')"; \
	for pair in $(SLICE_VIEW_CORNERS); do \
	  corner=$${pair%%:*}; \
	  libs="$$($(SLICE_ORFS) print-$${pair##*:}_NLDM_LIB_FILES | sed 's/^[^:]*: *//') $$extra_libs"; \
	  abstract=""; \
	  if [ $$corner = slow ]; then abstract=$(SLICE_VIEWS)/sf_slice.lef; fi; \
	  ODB=$(SLICE_VIEW_ODB) SDC=$(SLICE_VIEW_SDC) LIBS="$$libs" \
	  PLATFORM_DIR=$(ORFS_HOME)/platforms/asap7 LAYER_PARASITICS_FILE=flow/common/setrc.tcl \
	  LIBRARY=sf_slice_$$corner LIBERTY=$(SLICE_VIEWS)/sf_slice_$$corner.lib ABSTRACT=$$abstract \
	  INSERTION=$(SLICE_VIEWS)/sf_slice_$$corner.insertion \
	    $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) flow/common/views.tcl \
	    > $(SLICE_VIEW_LOGS)/$$corner.log 2>&1 || { tail -20 $(SLICE_VIEW_LOGS)/$$corner.log; rm -f $@; exit 1; }; \
	  grep -Eq 'cell *\( *"?sf_slice"? *\)' $(SLICE_VIEWS)/sf_slice_$$corner.lib || { rm -f $@; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_NETLIST ?= build/synth/mekong_sf/synth.v
SLICE_GDS   ?= $(SLICE_RESULTS)/6_final.gds

# Thread count of the top's layout runs, pinned so that a rebuild repeats
# the layout that sign-off judged (runs 033 and 034 used six)
TOP_PNR_THREADS ?= 6

TOP_ORFS = env PNR_SEED=$(PNR_SEED) $(MAKE) --no-print-directory -f $(ORFS_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/mekong_sf/config.mk \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  SDC_FILE=$(abspath $(TOP_SDC)) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  SLICE_SCAN_DESCRIPTION=$(abspath $(SLICE_SCAN_DESCRIPTION)) \
  SLICE_GDS=$(abspath $(SLICE_GDS)) \
  NUM_CORES=$(TOP_PNR_THREADS) \
  OR_SEED=$(PNR_SEED) \
  'DONT_USE_CELLS=$(PNR_DONT_USE)'

TOP_STAGES = 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place

.PHONY: top-netlist top-floorplan top-place top-defs top-cts top-grt top-route top-finish
.PHONY: top-report

top-netlist: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS)/sf_slice.lef
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

top-floorplan: top-netlist
	$(TOP_ORFS) do-floorplan

define top_defs
	for stage in $(1); do \
	  ODB=$(TOP_RESULTS)/$$stage.odb DEF=$(TOP_RESULTS)/$$stage.def \
	    $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) flow/common/write_def.tcl \
	    > $(TOP_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done
endef

top-place: top-floorplan
	$(TOP_ORFS) do-place
	$(call top_defs,$(TOP_STAGES))

top-defs:
	$(call top_defs,$(TOP_STAGES))

# The clock tree from the placed database, with the trunk of trunk.tcl
top-cts:
	$(TOP_ORFS) do-cts
	$(call top_defs,4_cts)

# Global routing with its repair, then detailed routing and fillers, the
# final report and the GDS with the slices merged in
top-grt:
	$(TOP_ORFS) do-5_1_grt

top-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-finish:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# Paths, hold, electrical limits and a global-route congestion estimate
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mekong_sf/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  > /dev/null
	grep -A2 "==== " $(TOP_LOGS)/3_place_report.log | grep "====\|tns\|wns"
