# ----------------------------------------------------------------------------
# unit.mk  Unit benches of the slice, its periphery and the top
# ----------------------------------------------------------------------------

UNIT_SCRIPTS := run_slice.sh run_periph.sh run_top.sh

.PHONY: unit

# The scripts run one after another, each building with Verilator's -j 4 into
# build/unit, and the target fails once all have run if any bench failed.
# MAKEFLAGS is cleared so that Verilator's own make keeps to its -j 4.
unit:
	@failed=0; \
	for script in $(UNIT_SCRIPTS); do \
	  MAKEFLAGS= tests/unit/$$script || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit: FAIL, $$failed of $(words $(UNIT_SCRIPTS)) scripts failed"; exit 1; fi; \
	echo "unit: PASS"
