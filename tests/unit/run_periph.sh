#!/bin/bash
# ----------------------------------------------------------------------------
# run_periph.sh  Build and run the slice periphery unit benches
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
source tests/unit/bench.sh

# BIST engine, collars and macro model
build_bench sf_mbist_tb sf_mbist_tb "" \
  tb/models/sf_fault_pkg.sv tb/models/fakeram_256x128.sv \
  rtl/sf_cdc_sync.sv rtl/sf_clock_gate.sv rtl/sf_tag_ram.sv rtl/sf_tag_array.sv rtl/sf_mbist.sv \
  tests/unit/sf_mbist_tb.sv
run_bench sf_mbist_tb sf_mbist_tb
grep -E "^(UNIT|ERROR|idle slice|run with|reset sweep)" $out/sf_mbist_tb.log

# IEEE 1687 segment
build_bench sf_ijtag_seg_tb sf_ijtag_seg_tb "" \
  rtl/sf_cdc_sync.sv rtl/sf_ijtag_seg.sv tests/unit/sf_ijtag_seg_tb.sv
run_bench sf_ijtag_seg_tb sf_ijtag_seg_tb
grep -E "^(UNIT|ERROR)" $out/sf_ijtag_seg_tb.log

echo "periphery: $passed passed, $failed failed"
[ $failed -eq 0 ]
