#!/bin/bash
# Fill engine and victim selector unit tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_fill}
seed=${SEED:-1}
status=0

mkdir -p "$build"

# Refuse to pass without a simulator
if ! command -v verilator > /dev/null; then
  echo "FAIL unit_fill: verilator not found"
  exit 1
fi

# Take only the units under test and the shared modules they use
sources=()
for name in ginan_fill_engine ginan_skid_buffer ginan_victim_selector ginan_heap_compare \
    ginan_fifo ginan_round_robin ginan_sram_256x64 ginan_clock_gate; do
  sources+=("$rtl/$name.v")
done
sources+=("$rtl/models/fakeram_256x64.v" "$rtl/models/ICGx1_ASAP7_75t_L.v")

# Build one bench, then run it once for each set of plusargs
run_bench() {
  local bench=$1
  local label=$2
  local defines=$3
  shift 3
  echo "unit_fill: building $label"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$build/$label" $defines \
      "$here/$bench.sv" "${sources[@]}" > "$build/$label.build.log" 2>&1; then
    tail -20 "$build/$label.build.log"
    echo "FAIL $label: build"
    status=1
    return
  fi
  local count=0
  for plusargs in "$@"; do
    count=$((count + 1))
    echo "unit_fill: running $label $plusargs"
    timeout 900 "$build/$label/V$bench" +seed="$seed" $plusargs > "$build/$label.$count.log" 2>&1
    grep -E "^(fill|heap|PASS|FAIL)" "$build/$label.$count.log"
    if ! grep -q "^PASS" "$build/$label.$count.log" || grep -q "^FAIL" "$build/$label.$count.log"; then
      echo "FAIL $label $plusargs"
      status=1
    fi
  done
}

run_bench tb_heap heap "" ""
run_bench tb_fill fill_lanes8 "-GLANES=8" "" "+stall +latency_min=2 +latency_max=60" "+overlap +latency_min=100 +latency_max=200"
run_bench tb_fill fill_lanes5 "-GLANES=5" "" "+stall +latency_min=10 +latency_max=200"
run_bench tb_fill fill_lanes4 "-GLANES=4" "+overlap"
run_bench tb_fill fill_lanes10 "-GLANES=10" "+stall"

if [ "$status" -eq 0 ]; then
  echo "PASS unit_fill"
else
  echo "FAIL unit_fill"
fi
exit "$status"
