# ----------------------------------------------------------------------------
# bench.sh  Build and run steps of the unit bench scripts
# ----------------------------------------------------------------------------

out=build/unit
mkdir -p $out

self=tests/unit/$(basename "$0")

passed=0
failed=0

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Width and pin warnings stay on. One that points into a bench fails its
# build, because a bench that has fallen behind a port change still compiles.
options="--binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
  -Wno-SPECIFYIGN -Wwarn-WIDTHEXPAND -Wwarn-WIDTHTRUNC -Wwarn-PINMISSING"

# Build one bench unless its sources, scripts and options are unchanged
#   $1 build name, $2 top module, $3 parameters, rest sources
build_bench() {
  local name=$1
  local top=$2
  local parameters=$3
  shift 3
  local dir=$out/$name
  local log=$out/$name.build.log

  if [ ! -f "$cells" ]; then
    echo "$name: kit cell models not found: $cells"
    rm -f $dir/sim
    return 1
  fi
  local stamp
  stamp=$( (echo "$options $parameters $top"; cat "$@" $self tests/unit/bench.sh "$cells") | sha256sum) || return 1
  if [ -x $dir/sim ] && [ "$(cat $dir/inputs.sha256 2>/dev/null)" = "$stamp" ]; then
    return 0
  fi

  rm -f $dir/sim $dir/inputs.sha256
  if ! verilator $options $parameters --top-module $top -Mdir $dir -o sim "$@" -v "$cells" > $log 2>&1; then
    echo "$name: build failed, see $log"
    return 1
  fi
  if grep -E "^%Warning-(WIDTH|PIN)[A-Z]*: tests/unit/" $log; then
    echo "$name: the bench does not match the design's ports, see $log"
    rm -f $dir/sim
    return 1
  fi
  echo "$stamp" > $dir/inputs.sha256
}

# Run one built bench and count its verdict
#   $1 build name, $2 log name, rest plusargs
run_bench() {
  local name=$1
  local log=$out/$2.log
  shift 2

  if [ ! -x $out/$name/sim ]; then
    echo "UNIT FAIL $name: not built" > $log
    failed=$((failed + 1))
    return
  fi
  timeout 600 $out/$name/sim +verilator+rand+reset+2 "$@" > $log 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^UNIT PASS" $log && ! grep -q "^UNIT FAIL" $log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -q "^UNIT FAIL" $log || echo "UNIT FAIL $name: stopped with status $status, see $log"
  fi
}
