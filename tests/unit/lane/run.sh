#!/bin/bash
# Lane, copy issue and completion router benches

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir="$root/tests/unit/lane"
rtl_dir="${RTL_DIR:-$root/rtl}"
build_dir="${BUILD_DIR:-$root/build/unit_lane}"
seeds="${SEEDS:-1 2 3}"
status=0

mkdir -p "$build_dir"

if ! command -v verilator >/dev/null; then
  echo "FAIL  verilator not found"
  exit 1
fi

rtl_files="$(ls "$rtl_dir"/ginan_lane*.v) $rtl_dir/ginan_copy_issue.v $rtl_dir/ginan_completion_router.v
  $root/rtl/ginan_fifo.v $root/rtl/ginan_round_robin.v $root/rtl/ginan_clock_gate.v
  $root/rtl/ginan_sram_64x256.v $root/rtl/ginan_sram_256x32.v $(ls "$root"/rtl/models/*.v)"

# Build one bench
build() {
  local top=$1
  echo "build $top"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$build_dir/$top" \
       "$bench_dir/$top.sv" $rtl_files >"$build_dir/$top.build.log" 2>&1; then
    echo "FAIL  $top did not build, see $build_dir/$top.build.log"
    status=1
    return 1
  fi
}

# Run one bench and look for its verdict
run() {
  local top=$1
  local name=$2
  shift 2
  local log="$build_dir/$name.log"
  echo "run $name $*"
  "$build_dir/$top/V$top" "$@" >"$log" 2>&1
  grep -E "^  |^PASS|^FAIL" "$log"
  if ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log"; then
    echo "FAIL  $name"
    status=1
  fi
}

if build ginan_lane_tb; then
  for seed in $seeds; do
    run ginan_lane_tb "lane_seed$seed" +verilator+seed+"$seed" +blocks=12
  done
  run ginan_lane_tb lane_short_latency +verilator+seed+7 +blocks=8 +latency=3
  run ginan_lane_tb lane_perf_rt200 +perf=1 +blocks=16 +round_trip=200
  run ginan_lane_tb lane_perf_rt40 +perf=1 +blocks=16 +round_trip=40
fi

if build ginan_copy_tb; then
  run ginan_copy_tb copy +verilator+seed+1
fi

if [ $status -eq 0 ]; then
  echo "PASS  lane unit benches"
else
  echo "FAIL  lane unit benches"
fi
exit $status
