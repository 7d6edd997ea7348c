# ----------------------------------------------------------------------------
# checks.mk  Team tools behind the project's own checks
# ----------------------------------------------------------------------------

ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK := 1

# Flat timing and the port register clocks run in laypnr, which times the
# flat block with read_spef -path in about half a minute a corner.
CHECKS_TIMING_EXE := /usr/local/bin/laypnr

# Four-state simulation in poppy, from X, with the kit's cell models as
# they are and their specify blocks off
#   $(1) top module, $(2) sources, $(3) library files, $(4) log
checks_four_state = poppy sim --threads $(CHECKS_THREADS) -nospecify --top $(1) $(2) \
  $(addprefix -v ,$(3)) > $(4) 2>&1

endif
