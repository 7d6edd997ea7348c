# ----------------------------------------------------------------------------
# checks.mk  Project checks beside sign-off, and their bad inputs
# ----------------------------------------------------------------------------

ifndef CHECKS_MK
CHECKS_MK := 1

ifeq ($(filter flow/mekong_sf/top.mk,$(MAKEFILE_LIST)),)
include flow/mekong_sf/top.mk
endif
include tools/checks.mk

# ============================================================================
# Settings
# ============================================================================

CHECKS_WORK       ?= build/checks
CHECKS_BAD         = $(CHECKS_WORK)/bad
CHECKS_THREADS    ?= 4
CHECKS_LAYOUT_EXE ?= openroad
CHECKS_TIMING_EXE ?= openroad
CHECKS_PROOF_EXE  ?= yosys
CHECKS_PYTHON     ?= python3
CHECKS_LEFS        = $(SLICE_LEFS) $(SLICE_VIEWS)/sf_slice.lef
CHECKS_MODELS      = $(ORFS_HOME)/platforms/asap7/verilog/stdcell

# ============================================================================
# Inputs: the latest layout of each level
# ============================================================================

checks_latest = $(firstword $(wildcard $(addprefix $(1)/,$(2))))
checks_stage  = $(basename $(notdir $(1)))
checks_tree   = $(if $(filter 4_cts 6_final,$(call checks_stage,$(1))),1,0)

CHECK_SLICE_DEF         ?= $(call checks_latest,$(SLICE_RESULTS),6_final.def 4_cts.def 3_place.def)
CHECK_SLICE_NETLIST     ?= $(SLICE_RESULTS)/$(call checks_stage,$(CHECK_SLICE_DEF)).v
CHECK_SLICE_SPEF        ?= $(wildcard $(SLICE_RESULTS)/$(call checks_stage,$(CHECK_SLICE_DEF)).spef)
CHECK_SLICE_DESCRIPTION ?= $(SLICE_WORK)/scan_chains.json
CHECK_SLICE_REPORT      ?= build/signoff/sf_slice

CHECK_TOP_DEF           ?= $(call checks_latest,$(TOP_RESULTS),6_final.def 4_cts.def 3_place.def)
CHECK_TOP_SPEF          ?= $(wildcard $(TOP_RESULTS)/$(call checks_stage,$(CHECK_TOP_DEF)).spef)
CHECK_TOP_DESCRIPTION   ?= $(TOP_WORK)/scan_chains.json
CHECK_TOP_REPORT        ?= build/signoff/mekong_sf

# The top's layout is kept as DEF only, so its netlist is written here.
CHECK_TOP_NETLIST = $(CHECKS_WORK)/mekong_sf/$(call checks_stage,$(CHECK_TOP_DEF)).v

$(CHECK_TOP_NETLIST): $(CHECK_TOP_DEF) scripts/netlist_from_def.tcl
	@test -f "$(CHECK_TOP_DEF)" || { echo "FAIL: no layout of the top in $(TOP_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	LEFS="$(CHECKS_LEFS)" DEF=$(CHECK_TOP_DEF) VERILOG=$@ \
	  $(CHECKS_LAYOUT_EXE) -no_init -threads $(CHECKS_THREADS) -exit scripts/netlist_from_def.tcl > $@.log 2>&1

# ============================================================================
# Recipes
# ============================================================================

# A layout check in Tcl: its detail lines and verdict, and a failure where
# it ends without one
#   $(1) log name, $(2) environment, $(3) script
checks_tcl = ( mkdir -p $(CHECKS_WORK); \
  $(2) LEFS="$(CHECKS_LEFS)" $(CHECKS_LAYOUT_EXE) -no_init -threads $(CHECKS_THREADS) -exit scripts/$(3) \
    > $(CHECKS_WORK)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|  )' $(CHECKS_WORK)/$(1).log; \
  if grep -q '^PASS ' $(CHECKS_WORK)/$(1).log; then exit $$status; fi; \
  grep -q '^FAIL ' $(CHECKS_WORK)/$(1).log \
    || echo "FAIL $(1): stopped with status $$status, see $(CHECKS_WORK)/$(1).log"; \
  exit 1 )

checks_slvt = $(call checks_tcl,$(1),SLICE_DEF=$(2) TOP_DEF=$(3),slvt_share.tcl)
checks_utilization = $(call checks_tcl,$(1),SLICE_DEF=$(2) TOP_DEF=$(3),utilization.tcl)
checks_chains = $(call checks_tcl,$(1),SLICE_DEF=$(2) TOP_DEF=$(3) SLICE_DESCRIPTION=$(4) \
  TOP_DESCRIPTION=$(CHECK_TOP_DESCRIPTION),scan_chains.tcl)

# Shift through every chain of one level
#   $(1) level, $(2) description, $(3) netlist, $(4) slice netlist at the top, $(5) work folder
checks_scan_shift = $(CHECKS_PYTHON) scripts/scan_shift.py --level $(1) --description $(2) --netlist $(3) \
  $(if $(4),--slice-netlist $(4)) --work $(5) --jobs $(CHECKS_THREADS)

# Flat timing or port register clocks
#   $(1) check, $(2) slice netlist, $(3) slice SPEF, $(4) work folder
checks_timing = $(CHECKS_PYTHON) scripts/timing_checks.py $(1) --exe $(CHECKS_TIMING_EXE) --lefs "$(CHECKS_LEFS)" \
  --threads $(CHECKS_THREADS) --work $(4) \
  --slice-netlist $(2) --slice-spef "$(3)" --slice-def "$(CHECK_SLICE_DEF)" \
  --slice-rc flow/common/setrc.tcl --slice-tree $(call checks_tree,$(CHECK_SLICE_DEF)) \
  --slice-view $(SLICE_VIEWS)/sf_slice_slow.lib \
  --top-def "$(CHECK_TOP_DEF)" --top-spef "$(CHECK_TOP_SPEF)" --top-rc flow/mekong_sf/setrc.tcl \
  --top-tree $(call checks_tree,$(CHECK_TOP_DEF))

# Four-state reset run of the top from X
#   $(1) label, $(2) sources, $(3) library files
checks_reset_x = ( $(call checks_four_state,reset_x_tb,+label=$(1) scripts/reset_x_tb.sv $(2) \
    tb/models/sf_fault_pkg.sv tb/models/fakeram_256x128.sv,$(3),$(CHECKS_WORK)/reset_x/$(1).log); \
  grep -E '^(PASS|FAIL) reset-x' $(CHECKS_WORK)/reset_x/$(1).log \
    || echo "FAIL reset-x $(1): the simulator stopped, see $(CHECKS_WORK)/reset_x/$(1).log"; \
  grep -q '^PASS reset-x' $(CHECKS_WORK)/reset_x/$(1).log )

# Proof of the false path into the scan_last flops
#   $(1) top netlist, $(2) work folder
checks_exception_proof = $(CHECKS_PYTHON) scripts/exception_proof.py --exe $(CHECKS_PROOF_EXE) --netlist $(1) \
  --slice-view $(SLICE_VIEWS)/sf_slice_slow.lib --constraints constraints/mekong_sf --work $(2)

CHECKS_RTL      := $(shell $(CHECKS_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mekong_sf.json"))["files"]))')
CHECKS_KIT_SEQ   = $(CHECKS_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_KIT_CELLS = $(wildcard $(CHECKS_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
checks_rvt       = $(CHECKS_PYTHON) scripts/netlist_sim.py $(1) $(2)

# ============================================================================
# Checks
# ============================================================================

CHECKS = scan-shift reset-x flat-timing slvt utilization chains port-clocks ir tap-bist exception-proof

.PHONY: checks checks-bad $(addprefix check-,$(CHECKS)) $(addsuffix -bad,$(addprefix check-,$(CHECKS)))

# Shift simulation through every chain, slice and top
check-scan-shift: $(CHECK_TOP_NETLIST)
	@status=0; \
	$(call checks_scan_shift,slice,$(CHECK_SLICE_DESCRIPTION),$(CHECK_SLICE_NETLIST),,$(CHECKS_WORK)/scan_shift/sf_slice) \
	  || status=1; \
	$(call checks_scan_shift,top,$(CHECK_TOP_DESCRIPTION),$(CHECK_TOP_NETLIST),$(CHECK_SLICE_NETLIST),$(CHECKS_WORK)/scan_shift/mekong_sf) \
	  || status=1; \
	exit $$status

# Control outputs known after reset, from X: RTL, synthesized and layout netlists
check-reset-x: $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_WORK)/reset_x
	@$(call checks_rvt,build/synth/mekong_sf/synth.v,$(CHECKS_WORK)/reset_x/mekong_sf_synth.v)
	@$(call checks_rvt,build/synth/sf_slice/synth.v,$(CHECKS_WORK)/reset_x/sf_slice_synth.v)
	@$(call checks_rvt,$(CHECK_TOP_NETLIST),$(CHECKS_WORK)/reset_x/mekong_sf_layout.v)
	@$(call checks_rvt,$(CHECK_SLICE_NETLIST),$(CHECKS_WORK)/reset_x/sf_slice_layout.v)
	@status=0; \
	$(call checks_reset_x,rtl,$(CHECKS_RTL),$(CHECKS_KIT_SEQ)) || status=1; \
	$(call checks_reset_x,synthesized,$(addprefix $(CHECKS_WORK)/reset_x/,mekong_sf_synth.v sf_slice_synth.v) \
	  $(CHECKS_KIT_CELLS),) || status=1; \
	$(call checks_reset_x,layout,$(addprefix $(CHECKS_WORK)/reset_x/,mekong_sf_layout.v sf_slice_layout.v) \
	  $(CHECKS_KIT_CELLS),) || status=1; \
	exit $$status

check-flat-timing:
	@$(call checks_timing,flat-timing,$(CHECK_SLICE_NETLIST),$(CHECK_SLICE_SPEF),$(CHECKS_WORK)/flat_timing)

# Figures for the record, judged by no check: worst slack each way between
# clk and axi_clk, and the hold padding into the arbiters' buffers
.PHONY: timing-figures
timing-figures:
	@$(call checks_timing,figures,$(CHECK_SLICE_NETLIST),$(CHECK_SLICE_SPEF),$(CHECKS_WORK)/timing_figures)

# The distinct DRC windows that a set of sign-off runs of one level judged,
# each run's --out folder in DRC_WINDOW_RUNS and the level's final DEF in
# DRC_WINDOW_DEF (the top's unless named)
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_WINDOW_RUNS       ?= $(CHECK_TOP_REPORT)
DRC_WINDOW_DEF        ?= $(CHECK_TOP_DEF)
.PHONY: drc-windows
drc-windows:
	@$(CHECKS_KLAYOUT_PYTHON) scripts/drc_windows.py --def $(DRC_WINDOW_DEF) $(DRC_WINDOW_RUNS)

check-slvt:
	@$(call checks_slvt,slvt,$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF))

check-utilization:
	@$(call checks_utilization,utilization,$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF))

check-chains:
	@$(call checks_chains,chains,$(CHECK_SLICE_DEF),$(CHECK_TOP_DEF),$(CHECK_SLICE_DESCRIPTION))

check-port-clocks:
	@$(call checks_timing,port-clocks,$(CHECK_SLICE_NETLIST),$(CHECK_SLICE_SPEF),$(CHECKS_WORK)/port_clocks)

check-ir:
	@$(CHECKS_PYTHON) scripts/ir_scaling.py --slice-report $(CHECK_SLICE_REPORT) --top-report $(CHECK_TOP_REPORT)

check-tap-bist: $(CHECK_TOP_NETLIST)
	@$(CHECKS_PYTHON) scripts/tap_bist.py --netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --work $(CHECKS_WORK)/tap_bist --jobs $(CHECKS_THREADS)

check-exception-proof: $(CHECK_TOP_NETLIST)
	@$(call checks_exception_proof,$(CHECK_TOP_NETLIST),$(CHECKS_WORK)/exception_proof)

# Every check, on to the end whatever fails, with one line of counts
checks:
	@mkdir -p $(CHECKS_WORK)
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check > $(CHECKS_WORK)/$$check.make.log 2>&1; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_WORK)/$$check.make.log \
	    || echo "FAIL $$check: no verdict, see $(CHECKS_WORK)/$$check.make.log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Bad inputs
# ============================================================================

# Each target makes a bad copy of a real input, runs the check on it, and
# passes only when the check fails for the reason that was planted.
checks_expect = grep -E '$(2)' $(1) || { echo "$(3) did not fail as expected, see $(1)"; exit 1; }

# A scan flop of the pipeline takes its D input in shift, which cuts its chain.
check-scan-shift-bad:
	@mkdir -p $(CHECKS_BAD)
	@awk '/^ SDFH/ && /u_pipe\./ && !done { hit = 1 } \
	  hit && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); hit = 0; done = 1 } { print }' \
	  $(CHECK_SLICE_NETLIST) > $(CHECKS_BAD)/sf_slice_scan.v
	@grep -q "SE(1'b0)" $(CHECKS_BAD)/sf_slice_scan.v || { echo "no scan flop to cut"; exit 1; }
	@! $(call checks_scan_shift,slice,$(CHECK_SLICE_DESCRIPTION),$(CHECKS_BAD)/sf_slice_scan.v,,$(CHECKS_BAD)/scan_shift) \
	  > $(CHECKS_BAD)/scan_shift.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/scan_shift.log,^FAIL scan-shift slice: chain [0-7] passes no pattern,scan-shift)

# The credit register of the completion input loses its reset.
check-reset-x-bad:
	@mkdir -p $(CHECKS_BAD)
	@sed "s/credit_q <= 1'b0;/credit_q <= credit_q;/" rtl/sf_cmp_ingress.sv > $(CHECKS_BAD)/sf_cmp_ingress.sv
	@grep -q "credit_q <= credit_q;" $(CHECKS_BAD)/sf_cmp_ingress.sv || { echo "no credit reset to remove"; exit 1; }
	@mkdir -p $(CHECKS_WORK)/reset_x
	@! $(call checks_reset_x,rtl-bad,$(patsubst rtl/sf_cmp_ingress.sv,$(CHECKS_BAD)/sf_cmp_ingress.sv,$(CHECKS_RTL)),$(CHECKS_KIT_SEQ)) \
	  > $(CHECKS_BAD)/reset_x.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/reset_x.log,^FAIL reset-x rtl-bad: .* first cmp_credit,reset-x)

# Slice wires ten times as resistive, so paths inside the slices fail.
check-flat-timing-bad:
	@test -f "$(CHECK_SLICE_SPEF)" || { echo "no slice SPEF to spoil"; exit 1; }
	@mkdir -p $(CHECKS_BAD)
	@awk '/^\*RES/ { res = 1 } /^\*END/ { res = 0 } \
	  res && NF == 4 && $$1 ~ /^[0-9]+$$/ { $$4 = $$4 * 10 } { print }' $(CHECK_SLICE_SPEF) > $(CHECKS_BAD)/sf_slice.spef
	@! $(call checks_timing,flat-timing,$(CHECK_SLICE_NETLIST),$(CHECKS_BAD)/sf_slice.spef,$(CHECKS_BAD)/flat_timing) \
	  > $(CHECKS_BAD)/flat_timing.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/flat_timing.log,^FAIL flat-timing: .* negative,flat-timing)
	@grep -h -m3 "g_slice.*VIOLATED" $(CHECKS_BAD)/flat_timing/func_SS.rpt

# Every RVT cell of the slice turned into its SLVT twin
check-slvt-bad:
	@mkdir -p $(CHECKS_BAD)
	@sed -E 's/^( +- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(CHECK_SLICE_DEF) > $(CHECKS_BAD)/sf_slice_slvt.def
	@! $(call checks_slvt,slvt-bad,$(CHECKS_BAD)/sf_slice_slvt.def,$(CHECK_TOP_DEF)) > $(CHECKS_BAD)/slvt.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/slvt.log,^FAIL slvt: SLVT share slice [3-9][0-9],slvt)

# Every row of the slice twice as long, as from a core sized for half the
# utilization
check-utilization-bad:
	@mkdir -p $(CHECKS_BAD)
	@awk '$$1 == "ROW" { $$8 = 2 * $$8 } { print }' $(CHECK_SLICE_DEF) > $(CHECKS_BAD)/sf_slice_rows.def
	@! $(call checks_utilization,utilization-bad,$(CHECKS_BAD)/sf_slice_rows.def,$(CHECK_TOP_DEF)) \
	  > $(CHECKS_BAD)/utilization.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/utilization.log,^FAIL utilization: slice 2[0-9]\.,utilization)

# The lockup latch at the end of slice chain 3 opens on the wrong phase.
check-chains-bad:
	@mkdir -p $(CHECKS_BAD)
	@sed -E 's/^( +- scan_lockup_3 )DLL(x1_ASAP7_75t_)/\1DHL\2/' $(CHECK_SLICE_DEF) > $(CHECKS_BAD)/sf_slice_lockup.def
	@grep -q "scan_lockup_3 DHL" $(CHECKS_BAD)/sf_slice_lockup.def || { echo "no lockup latch to change"; exit 1; }
	@! $(call checks_chains,chains-bad,$(CHECKS_BAD)/sf_slice_lockup.def,$(CHECK_TOP_DEF),$(CHECK_SLICE_DESCRIPTION)) \
	  > $(CHECKS_BAD)/chains.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/chains.log,^FAIL chains: .*slice chain 3 does not end in a lockup latch,chains)

# The slice's ready register clocked straight from the clk port, ahead of
# its tree
check-port-clocks-bad:
	@mkdir -p $(CHECKS_BAD)
	@awk '/^ SDFH.*u_io\.ready/ { hit = 1 } \
	  hit && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(clk)"); hit = 0 } { print }' \
	  $(CHECK_SLICE_NETLIST) > $(CHECKS_BAD)/sf_slice_clock.v
	@grep -q "CLK(clk)" $(CHECKS_BAD)/sf_slice_clock.v || { echo "no ready register to move"; exit 1; }
	@! $(call checks_timing,port-clocks,$(CHECKS_BAD)/sf_slice_clock.v,$(CHECK_SLICE_SPEF),$(CHECKS_BAD)/port_clocks) \
	  > $(CHECKS_BAD)/port_clocks.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/port_clocks.log,^FAIL port-clocks: .*slice clk SS [0-9.]+ ps from the mean,port-clocks)

# A slice report whose IR check has no figure
check-ir-bad:
	@mkdir -p $(CHECKS_BAD)/signoff_slice
	@$(CHECKS_PYTHON) tests/cases/checks/ir_report_without_drop.py $(CHECK_SLICE_REPORT) $(CHECKS_BAD)/signoff_slice
	@! $(CHECKS_PYTHON) scripts/ir_scaling.py --slice-report $(CHECKS_BAD)/signoff_slice \
	  --top-report $(CHECK_TOP_REPORT) > $(CHECKS_BAD)/ir.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/ir.log,^FAIL ir-scaling: could not run: .*no ir figure ir_drop_pct,ir)

# Every macro holds a stuck bit, so that every slice's BIST reports a fail.
check-tap-bist-bad: $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_BAD)
	@! $(CHECKS_PYTHON) scripts/tap_bist.py --netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --work $(CHECKS_WORK)/tap_bist --jobs $(CHECKS_THREADS) --plusarg +stuck_bit > $(CHECKS_BAD)/tap_bist.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/tap_bist.log,^FAIL tap-bist: slice [0-7] reads CSR,tap-bist)

# The SE pin of scan_last_2 on the net of its own SI pin, as from swapped
# pins
check-exception-proof-bad: $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS_BAD)
	@awk '/^ SDF.* scan_last_2 \(/ { hit = 1 } hit { block = block $$0 "\n" } \
	  hit && /\);$$/ { match(block, /\.SI\([^)]*\)/); si = substr(block, RSTART + 4, RLENGTH - 5); \
	  sub(/\.SE\([^)]*\)/, ".SE(" si ")", block); printf "%s", block; hit = 0; done = 1; next } \
	  !hit { print } END { exit !done }' $(CHECK_TOP_NETLIST) > $(CHECKS_BAD)/mekong_sf_enable.v \
	  || { echo "no scan_last flop to rewire"; exit 1; }
	@! $(call checks_exception_proof,$(CHECKS_BAD)/mekong_sf_enable.v,$(CHECKS_BAD)/exception_proof) \
	  > $(CHECKS_BAD)/exception_proof.log 2>&1
	@$(call checks_expect,$(CHECKS_BAD)/exception_proof.log,^FAIL exception-proof func: SE of scan_last_2 can be 1,exception-proof)

checks-bad:
	@mkdir -p $(CHECKS_BAD)
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check-bad > $(CHECKS_BAD)/$$check.make.log 2>&1; \
	  then passed=$$((passed + 1)); echo "PASS $$check-bad: the check failed on its bad input"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check-bad: see $(CHECKS_BAD)/$$check.make.log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
