#!/bin/bash
# ----------------------------------------------------------------------------
# run_periph.sh  Build and run the slice periphery unit benches
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p $out

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "kit cell models not found: $cells"
  echo "0 passed, 2 failed"
  exit 1
fi

options="--binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"

passed=0
failed=0

run_bench() {
  local top=$1
  shift
  if ! verilator $options --top-module $top -Mdir $out/$top -o sim "$@" > $out/$top.build.log 2>&1; then
    echo "$top: build failed, see $out/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  $out/$top/sim +verilator+rand+reset+2 > $out/$top.log 2>&1
  if [ $? -eq 0 ] && grep -q "^UNIT PASS" $out/$top.log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(UNIT|ERROR|idle slice|run with|reset sweep)" $out/$top.log
}

# BIST engine, collars and macro model
run_bench sf_mbist_tb \
  tb/models/sf_fault_pkg.sv tb/models/fakeram_256x128.sv \
  rtl/sf_cdc_sync.sv rtl/sf_clock_gate.sv rtl/sf_tag_ram.sv rtl/sf_tag_array.sv rtl/sf_mbist.sv \
  tests/unit/sf_mbist_tb.sv -v "$cells"

# IEEE 1687 segment
run_bench sf_ijtag_seg_tb \
  rtl/sf_cdc_sync.sv rtl/sf_ijtag_seg.sv tests/unit/sf_ijtag_seg_tb.sv

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
