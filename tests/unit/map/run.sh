#!/usr/bin/env bash
# Map cache unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_map"
mkdir -p "$build"

sources=(
  "$root/rtl/ginan_map_bank.v"
  "$root/rtl/ginan_secded_encode.v"
  "$root/rtl/ginan_secded_decode.v"
  "$root/rtl/ginan_crossbar_stop.v"
  "$root/rtl/ginan_skid_buffer.v"
  "$root/rtl/ginan_crossbar.v"
  "$root/rtl/ginan_crossbar_hash.v"
  "$root/rtl/ginan_host_ingress.v"
  "$root/rtl/ginan_fifo.v"
  "$root/rtl/ginan_round_robin.v"
  "$root/rtl/ginan_weighted_round_robin.v"
  "$root/rtl/ginan_sram_256x64.v"
  "$root/rtl/ginan_clock_gate.v"
  "$root/rtl/models/fakeram_256x64.v"
  "$root/rtl/models/ICGx1_ASAP7_75t_L.v"
  "$root/tests/unit/map/ginan_map_tb.sv"
)

status=0

# Build one bench per lane count
build_bench() {
  local lanes=$1
  echo "building the bench with LANES=$lanes"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ginan_map_tb -GLANES="$lanes" -Mdir "$build/lanes$lanes" -o bench \
    "${sources[@]}" > "$build/lanes$lanes.build.log" 2>&1
}

# Run one case and compare its verdict with the one wanted
run_case() {
  local lanes=$1 wanted=$2 name=$3
  shift 3
  local log="$build/lanes$lanes.$name.log"
  echo "running $name with LANES=$lanes, expecting $wanted"
  "$build/lanes$lanes/bench" "$@" > "$log" 2>&1
  local code=$?
  local verdict=FAIL
  if [ $code -eq 0 ] && grep -q '^PASS$' "$log"; then
    verdict=PASS
  fi
  grep -E '^(test|fault|      )' "$log" | sed 's/^/  /'
  if [ "$verdict" = "$wanted" ]; then
    echo "  $name: $verdict as expected"
  else
    echo "  $name: $verdict, expected $wanted (see $log)"
    grep -E 'FAIL|Assertion|Error' "$log" | head -5 | sed 's/^/  /'
    status=1
  fi
}

for lanes in 8 10; do
  if ! build_bench "$lanes"; then
    echo "build with LANES=$lanes failed, see $build/lanes$lanes.build.log"
    tail -20 "$build/lanes$lanes.build.log"
    status=1
    continue
  fi
  run_case "$lanes" PASS normal +seed=1
  run_case "$lanes" PASS reseeded +seed=7
done

# The checks must catch a corrupted word and a flooded host port
run_case 8 FAIL backdoor +seed=1 +fault=backdoor
run_case 8 FAIL flood +seed=1 +fault=flood
if [ -f "$build/lanes8.flood.log" ] && ! grep -q 'Assertion failed' "$build/lanes8.flood.log"; then
  echo "  flood: the slot assertion did not fire"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
