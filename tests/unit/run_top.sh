#!/bin/bash
# ----------------------------------------------------------------------------
# run_top.sh  Build and run the unit bench of the top's own logic
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."
source tests/unit/bench.sh

design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mekong_sf.json"))["files"]))')

build_bench mekong_sf_top_tb mekong_sf_top_tb "" \
  tb/models/sf_fault_pkg.sv tb/models/fakeram_256x128.sv $design tests/unit/mekong_sf_top_tb.sv
for seed in 1 2; do
  run_bench mekong_sf_top_tb mekong_sf_top_tb_seed$seed +verilator+seed+$seed
  echo "mekong_sf_top_tb, seed $seed:"
  grep -E "^(UNIT|ERROR|slice|completion|request|decisions|IDCODE|MBIST)" $out/mekong_sf_top_tb_seed$seed.log
done

echo "top: $passed passed, $failed failed"
[ $failed -eq 0 ]
