#!/bin/bash
# ----------------------------------------------------------------------------
# run_slice.sh  Build and run the slice unit bench
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p $out

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "kit cell models not found: $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

options="--binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"

sources="tb/models/sf_fault_pkg.sv tb/models/fakeram_256x128.sv
  rtl/sf_pkg.sv rtl/sf_cdc_sync.sv rtl/sf_clock_gate.sv rtl/sf_secded.sv rtl/sf_tag_ram.sv
  rtl/sf_tag_array.sv rtl/sf_way_match.sv rtl/sf_tracker.sv rtl/sf_slice_wq.sv rtl/sf_slice_decq.sv
  rtl/sf_slice_io.sv rtl/sf_slice_pipe.sv rtl/sf_lane_stage.sv rtl/sf_mbist.sv rtl/sf_ijtag_seg.sv
  rtl/sf_slice.sv tests/unit/sf_slice_tb.sv"

passed=0
failed=0

# Seeds at the planned tracker size, then the smallest and largest sizes
for run in "32 1" "32 2" "32 3" "16 4" "48 5"; do
  set -- $run
  entries=$1
  seed=$2
  build=$out/sf_slice_tb_$entries
  if [ ! -x $build/sim ]; then
    if ! verilator $options -GENTRIES=$entries --top-module sf_slice_tb -Mdir $build -o sim \
         $sources -v "$cells" > $build.build.log 2>&1; then
      echo "sf_slice_tb with $entries entries: build failed, see $build.build.log"
      failed=$((failed + 1))
      continue
    fi
  fi
  log=$out/sf_slice_tb_${entries}_$seed.log
  $build/sim +seed=$seed +verilator+rand+reset+2 > $log 2>&1
  if [ $? -eq 0 ] && grep -q "^UNIT PASS" $log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "entries $entries, seed $seed:"
  grep -E "^(UNIT|reset sweep|read miss|decided|cover)|ERROR" $log | head -8
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
