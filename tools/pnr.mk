# ----------------------------------------------------------------------------
# pnr.mk  Layout flow on laypnr and the gatesyn netlist
# ----------------------------------------------------------------------------

PNR_EXE      ?= /usr/local/bin/laypnr
ORFS_HOME    ?= $(or $(FLOW_HOME),/opt/orfs/flow)
PNR_THREADS  ?= 4

# One seed for laypnr's placers (PNR_SEED) and the router (OR_SEED)
PNR_SEED     ?= 1

# The platform's list, the flops without a scan twin and the cells that only
# the flow places itself, as in synthesis, but with the rising-edge scan flops
# and lockup latches free for sizing. It must be given on make's command
# line, because the platform's config.mk overwrites it.
PNR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* DHL* ICG*

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# The layout folders (SLICE_WORK, SLICE_RESULTS, SLICE_LOGS)
include flow/flow.mk

SLICE_NETLIST ?= build/synth/sf_slice/synth.v
SLICE_SDC     ?= build/synth/sf_slice/flow.sdc

SLICE_ORFS = env PNR_SEED=$(PNR_SEED) $(MAKE) --no-print-directory -f $(ORFS_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sf_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
  SDC_FILE=$(abspath $(SLICE_SDC)) \
  NUM_CORES=$(PNR_THREADS) \
  OR_SEED=$(PNR_SEED) \
  'DONT_USE_CELLS=$(PNR_DONT_USE)'

SLICE_STAGES       ?= 2_floorplan 3_3_place_gp 3_4_place_resized 3_place
SLICE_REPORT_STAGE ?= 3_place
SLICE_REPORT_ROUTE ?= 1

.PHONY: slice-netlist slice-floorplan slice-place slice-defs slice-cts slice-grt slice-route
.PHONY: slice-finish slice-report

# The netlist and its constraints enter the flow as the synthesis results.
slice-netlist: $(SLICE_NETLIST) $(SLICE_SDC)
	mkdir -p $(SLICE_RESULTS) $(SLICE_LOGS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

slice-floorplan: slice-netlist
	$(SLICE_ORFS) do-floorplan

# laypnr's database is not readable by openroad, so every stage is also
# written as DEF, and as Verilog for the equivalence check.
define slice_defs
	for stage in $(1); do \
	  ODB=$(SLICE_RESULTS)/$$stage.odb DEF=$(SLICE_RESULTS)/$$stage.def \
	    VERILOG=$(SLICE_RESULTS)/$$stage.v \
	    $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) flow/common/write_def.tcl \
	    > $(SLICE_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done
endef

slice-place: slice-floorplan
	$(SLICE_ORFS) do-place
	$(call slice_defs,$(SLICE_STAGES))

slice-defs:
	$(call slice_defs,$(SLICE_STAGES))

slice-cts:
	$(SLICE_ORFS) do-cts
	$(call slice_defs,4_cts)

# Global routing with its repair, then detailed routing, fillers, the final
# report and the merged GDS. Each stage starts from the last one's database.
slice-grt:
	$(SLICE_ORFS) do-5_1_grt

slice-route:
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-finish:
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

slice-report:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=$(SLICE_REPORT_STAGE)_report REPORT_STAGE=$(SLICE_REPORT_STAGE) \
	  REPORT_ROUTE=$(SLICE_REPORT_ROUTE)
