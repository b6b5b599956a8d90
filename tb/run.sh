#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Read sources and runs from design.json
read_design() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print('\n'.join($1))"
}
bench_top=$(read_design "[d['bench']['top']]")
mapfile -t bench_files < <(read_design "d['bench']['files']")

# Take the RTL from another checkout's root when BENCH_RTL names one
rtl_root=${BENCH_RTL:-.}
mapfile -t rtl_files < <(read_design "['$rtl_root/' + name for name in d['files']]")

# Run the entries given on the command line, else every entry of design.json
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design "d['bench']['plusargs']")
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "run.sh: design.json lists no bench runs"
  exit 1
fi

# Add the SRAM models unless design.json already lists them
model_files=()
for model in "$rtl_root"/rtl/models/*.v; do
  case " ${rtl_files[*]} " in
    *" $model "*) ;;
    *) model_files+=("$model") ;;
  esac
done

jobs=${BENCH_JOBS:-4}
echo "run.sh: building $bench_top into $out on $jobs threads"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module "$bench_top" -Mdir "$out/obj" -o "$bench_top" \
  "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "run.sh: build failed"
  exit 1
}

# Run each entry as the sign-off does, with the clock period last
failed=0
start_all=$SECONDS
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run_${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  "$out/obj/$bench_top" $plusargs +period_ns=0.833 > "$log" 2>&1 || true
  last=$(grep -vE '^(FIGURE |- (Verilator|S i m|.*: Verilog ))' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  echo "$name ($((SECONDS - start)) s): $last"
  grep -E "^FIGURE" "$log" || true
  if [ "$last" != "BENCH PASS" ] || grep -qE "BENCH FAIL|%Error|%Fatal" "$log"; then
    failed=$((failed + 1))
  fi
done
echo "run.sh: ${#runs[@]} runs in $((SECONDS - start_all)) s, $failed failed"
[ "$failed" -eq 0 ]
