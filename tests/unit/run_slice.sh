#!/bin/bash
# ----------------------------------------------------------------------------
# run_slice.sh  Build and run the slice unit bench
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
source tests/unit/bench.sh

sources="tb/models/sf_fault_pkg.sv tb/models/fakeram_256x128.sv
  rtl/sf_pkg.sv rtl/sf_cdc_sync.sv rtl/sf_clock_gate.sv rtl/sf_secded.sv rtl/sf_tag_ram.sv
  rtl/sf_tag_array.sv rtl/sf_way_match.sv rtl/sf_tracker.sv rtl/sf_slice_wq.sv rtl/sf_slice_decq.sv
  rtl/sf_slice_io.sv rtl/sf_slice_pipe.sv rtl/sf_lane_stage.sv rtl/sf_mbist.sv rtl/sf_ijtag_seg.sv
  rtl/sf_slice.sv tests/unit/sf_slice_tb.sv"

# The package's tracker size, then the smallest and largest accepted
build_bench sf_slice_tb sf_slice_tb "" $sources
build_bench sf_slice_tb_16 sf_slice_tb -GENTRIES=16 $sources
build_bench sf_slice_tb_48 sf_slice_tb -GENTRIES=48 $sources

for run in "sf_slice_tb 1" "sf_slice_tb 2" "sf_slice_tb 3" "sf_slice_tb 4" \
           "sf_slice_tb_16 5" "sf_slice_tb_16 6" "sf_slice_tb_48 7" "sf_slice_tb_48 8"; do
  set -- $run
  run_bench $1 $1_seed$2 +seed=$2 +verilator+seed+$2
  echo "$1, seed $2:"
  grep -E "^(UNIT|tracker|reset sweep|read miss|BIST|decided)|ERROR" $out/$1_seed$2.log | head -12
done

echo "slice: $passed passed, $failed failed"
[ $failed -eq 0 ]
