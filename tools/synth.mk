# ----------------------------------------------------------------------------
# synth.mk  Synthesis and equivalence with gatesyn and eqcheck
# ----------------------------------------------------------------------------

GATESYN      ?= gatesyn
SYNTH_DIR    ?= build/synth

# The slice needs SLVT and the higher effort to reach 937 ps; the top does
# not, and stays on RVT and LVT.
SLICE_VT     ?= RVT LVT SLVT
SLICE_EFFORT ?= high
TOP_VT       ?= RVT LVT
TOP_EFFORT   ?= medium

# The RTL lists live in the designs' JSON, which sign-off reads too.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SLICE_FILES := $(call design_files,sf_slice)
TOP_FILES   := $(call design_files,mekong_sf)

.PHONY: synth synth-slice synth-top synth-summary eq-slice eq-slice-scan

synth: synth-slice synth-top synth-summary

synth-slice: $(SYNTH_DIR)/sf_slice/synth.v $(SYNTH_DIR)/sf_slice/flow.sdc $(SYNTH_DIR)/sf_slice/view.sdc
synth-top:   $(SYNTH_DIR)/mekong_sf/synth.v $(SYNTH_DIR)/mekong_sf/flow.sdc

# ============================================================================
# Netlists
# ============================================================================

# The slice is a level of its own, so the top takes it as a black box.
$(SYNTH_DIR)/sf_slice/synth.v: $(SLICE_FILES) $(wildcard constraints/sf_slice/*.sdc) tools/synth.tcl designs/sf_slice.json
	mkdir -p $(@D)
	SYNTH_VT="$(SLICE_VT)" SYNTH_EFFORT=$(SLICE_EFFORT) $(GATESYN) tools/synth.tcl sf_slice constraints/sf_slice/func.sdc $(@D) \
	  -reset rst_n -reset trst_n $(SLICE_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(SYNTH_DIR)/mekong_sf/synth.v: $(TOP_FILES) $(wildcard constraints/mekong_sf/*.sdc) tools/synth.tcl designs/mekong_sf.json
	mkdir -p $(@D)
	SYNTH_VT="$(TOP_VT)" SYNTH_EFFORT=$(TOP_EFFORT) $(GATESYN) tools/synth.tcl mekong_sf constraints/mekong_sf/func.sdc $(@D) \
	  -blackbox sf_slice -reset rst_n -reset axi_rst_n -reset trst_n $(TOP_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# ============================================================================
# Flow constraints
# ============================================================================

# The flow copies its SDC away from constraints/, so the files that the
# level's flow.sdc sources are written into one.
$(SYNTH_DIR)/%/flow.sdc: constraints/%/flow.sdc $(wildcard constraints/*/*.sdc)
	mkdir -p $(@D)
	awk -v folder=constraints/$* '/^source \[file join \$$constraints / { \
	    name = $$5; sub(/\]$$/, "", name); file = folder "/" name; \
	    while ((status = (getline line < file)) > 0) print line; \
	    if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
	    close(file); next } { print }' $< > $@.part
	mv $@.part $@

# Timing views are written without the input drivers, which the level above
# counts itself.
$(SYNTH_DIR)/%/view.sdc: $(SYNTH_DIR)/%/flow.sdc
	grep -v '^set_driving_cell' $< > $@

# ============================================================================
# Cell counts
# ============================================================================

synth-summary: $(SYNTH_DIR)/sf_slice/synth.v $(SYNTH_DIR)/mekong_sf/synth.v
	python3 tools/synth_summary.py $(SYNTH_DIR)/sf_slice $(SYNTH_DIR)/mekong_sf | tee $(SYNTH_DIR)/summary.txt

# ============================================================================
# Equivalence
# ============================================================================

# eq-slice holds the synthesized slice to its RTL. eq-slice-scan holds the
# flow's netlist, with its chains stitched, to the synthesized one.
EQ_NETLIST ?= build/flow/sf_slice/results/asap7/sf_slice/base/3_place.odb

eq-slice: $(SYNTH_DIR)/sf_slice/synth.v
	tools/eqcheck/run.sh rtl $< $(SYNTH_DIR)/sf_slice/stages $(SLICE_FILES)

eq-slice-scan: $(SYNTH_DIR)/sf_slice/synth.v
	tools/eqcheck/run.sh scan $< $(EQ_NETLIST)
