#!/usr/bin/env bash
# Reset X check
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out"
out=$(cd "$out" && pwd)
bench=tests/xcheck/ginan_gc_xcheck_tb.sv
passed=0
failed=0

# Run one case and keep its log
run_case() {
  local name=$1 list=$2
  shift 2
  local start=$SECONDS
  # shellcheck disable=SC2086
  $simulate "$list" "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "xcheck: $name ($((SECONDS - start)) s, exit $status)"
  grep -E "^xcheck: (control|data) .* [1-9][0-9]* edges" "$out/$name.log" | sed 's/^/  /'
  return $status
}

# Count a case that must pass
expect_pass() {
  local name=$1
  if run_case "$@" && grep -q "^XCHECK PASS" "$out/$name.log" && ! grep -q "XCHECK FAIL" "$out/$name.log"; then
    echo "xcheck: $name passed"
    passed=$((passed + 1))
  else
    grep -E "^xcheck: [0-9.]+ ps|XCHECK FAIL|rror" "$out/$name.log" | head -n 12 | sed 's/^/  /'
    echo "xcheck: $name FAILED, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Write a file list with the SRAM and clock-gate models first
write_list() {
  local list=$1
  shift
  {
    ls "$root"/rtl/models/*.v
    printf '%s\n' "$@"
    echo "$root/$bench"
  } > "$list"
}

if [ "${1:-}" = "--netlist" ]; then
  # The level's netlist, then those of the hardened blocks that it instantiates
  netlist=${2:?give the netlist after --netlist}
  partition_netlists=("${@:3}")
  simulate=${NETLIST_SIMULATOR:?set NETLIST_SIMULATOR to the simulator command for netlists, as the Makefile does}
  cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
  for file in "$netlist" "${partition_netlists[@]}"; do
    if [ ! -f "$file" ]; then
      echo "xcheck: $file is missing"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done

  # Make LVT and SLVT copies of the kit's RVT models. Keep the primitive
  # tables in the RVT files only, because each copy would define them again.
  echo "xcheck: netlist $netlist with the kit's cell models, results in $out"
  mkdir -p "$out/cells"
  model_files=()
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$cells/empty.v"; do
    model_files+=("$file")
    for vt in L SL; do
      copy="$out/cells/$(basename "$file" .v)_$vt.v"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" |
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > "$copy"
      model_files+=("$copy")
    done
  done

  # Drop the RTL clock-gate model, which the kit model replaces
  partition_paths=()
  for file in "${partition_netlists[@]}"; do
    partition_paths+=("$(realpath "$file")")
    echo "xcheck: with the hardened block's netlist $file"
  done
  write_list "$out/netlist.f" "${model_files[@]}" "$(realpath "$netlist")" "${partition_paths[@]}"
  sed -i '/ICGx1_ASAP7_75t_L.v$/d' "$out/netlist.f"
  expect_pass netlist_known_data "$out/netlist.f" "+cycles=${NETLIST_CYCLES:-3600}"
  expect_pass netlist_unknown_data "$out/netlist.f" +unknown_data "+cycles=${NETLIST_CYCLES:-3600}"

  # Release the resets one pclk period early, which must fail, because the
  # bridge then leaves reset before its reset flag has made the round trip
  echo "xcheck: netlist with resets one pclk period short of the minimum"
  if run_case netlist_short_reset "$out/netlist.f" +reset_periods=3 "+cycles=${NETLIST_CYCLES:-3600}"; then
    echo "xcheck: netlist_short_reset PASSED, but must fail"
    failed=$((failed + 1))
  elif grep -q "^XCHECK FAIL" "$out/netlist_short_reset.log"; then
    echo "xcheck: netlist_short_reset fails as expected"
    passed=$((passed + 1))
  else
    echo "xcheck: netlist_short_reset failed without a verdict"
    failed=$((failed + 1))
  fi
else
  simulate=${SIMULATOR:?set SIMULATOR to the four-state simulator command, as the Makefile does}
  mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  if [ "${#rtl_files[@]}" -eq 0 ]; then
    echo "xcheck: design.json lists no RTL"
    echo "0 passed, 1 failed"
    exit 1
  fi
  write_list "$out/rtl.f" "${rtl_files[@]/#/$root/}"

  # Check the RTL with known and with unknown data inputs
  echo "xcheck: RTL from design.json, results in $out"
  expect_pass rtl_known_data "$out/rtl.f"
  expect_pass rtl_unknown_data "$out/rtl.f" +unknown_data

  # Take the reset off cpy_link_up in a copy of the RTL, which must fail
  echo "xcheck: RTL with cpy_link_up left without reset"
  mkdir -p "$out/no_link_reset"
  original=rtl/ginan_copy_issue.v
  broken="$out/no_link_reset/ginan_copy_issue.v"
  sed "/cpy_link_up <= 1'b0;/d" "$original" > "$broken"
  if cmp -s "$original" "$broken"; then
    echo "xcheck: the reset of cpy_link_up was not found in $original"
    failed=$((failed + 1))
  else
    sed "s|^$root/$original\$|$broken|" "$out/rtl.f" > "$out/no_link_reset.f"
    if run_case no_link_reset "$out/no_link_reset.f"; then
      echo "xcheck: no_link_reset PASSED, but must fail"
      failed=$((failed + 1))
    elif grep -q "^xcheck: control cpy_link_up unknown at [1-9]" "$out/no_link_reset.log"; then
      echo "xcheck: no_link_reset fails as expected"
      passed=$((passed + 1))
    else
      grep -E "XCHECK|rror" "$out/no_link_reset.log" | head -n 12 | sed 's/^/  /'
      echo "xcheck: no_link_reset failed, but not on cpy_link_up"
      failed=$((failed + 1))
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
