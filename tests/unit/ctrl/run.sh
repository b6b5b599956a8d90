#!/bin/sh
# Build the control unit testbench and run it over several seeds.
# Usage: tests/unit/ctrl/run.sh [seed ...]
# CTRL_RTL names another RTL folder, and CTRL_PLUSARGS adds plusargs to every
# run (+respin for the metal-only respin's register file).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_ctrl"
rtl="${CTRL_RTL:-$root/rtl}"
seeds="${*:-1 2 3 4 5 6 7 8}"
mkdir -p "$build"

echo "ctrl: building in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module ctrl_tb -Mdir "$build/obj" -o ctrl_tb \
    "$root/tests/unit/ctrl/ctrl_tb.sv" \
    "$root/tests/unit/ctrl/models/ginan_sync2.v" "$rtl/ginan_reset_sync.v" "$rtl/ginan_fifo.v" \
    "$rtl/ginan_round_robin.v" "$rtl/ginan_apb_bridge.v" \
    "$rtl/ginan_register_file.v" "$rtl/ginan_deferred_queue.v" \
    "$rtl/ginan_pass_bus.v" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL: ctrl testbench did not build"
  exit 1
fi

failed=0
for seed in $seeds; do
  echo "ctrl: seed $seed"
  # shellcheck disable=SC2086
  "$build/obj/ctrl_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 ${CTRL_PLUSARGS:-} > "$build/seed_$seed.log" 2>&1
  grep -E "^(ctrl_tb|registers|status|heap|counters|deferred|resets|ERROR|PASS|FAIL)" "$build/seed_$seed.log" | head -n 60
  if ! grep -q "^PASS" "$build/seed_$seed.log"; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: ctrl testbench failed for $failed seed(s)"
  exit 1
fi
echo "PASS: ctrl testbench, seeds $seeds"
