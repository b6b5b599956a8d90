#!/usr/bin/env bash
# Respin checks on broken inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
design=${DESIGN:?DESIGN must name the level}
respin=${RESPIN_DIR:?RESPIN_DIR must name the respin folder}
base=${RESPIN_BASE:?RESPIN_BASE must name the base layout, without its suffix}
max_gates=${RESPIN_MAX_GATES:-30}
python=${PYTHON_EXE:-python3}
cases=${RESPIN_TEST_DIR:-$respin/test}
failed=0

for input in "$respin/$design.def" "$respin/$design.v" "$respin/$design.gds" "$respin/changes.txt" \
  "$respin/base_netlist.v" "$respin/base/$design.gds" "$base.def"; do
  if [ ! -f "$input" ]; then
    echo "test: $input is missing, run make respin respin-check respin-xor first"
    exit 1
  fi
done
rm -rf "$cases" && mkdir -p "$cases"

# Expect a command to fail with one of the given exit codes and print a line
expect_failure() {
  local name=$1 codes=$2 pattern=$3 code
  shift 3
  "$@" > "$cases/$name.log" 2>&1
  code=$?
  grep -E "$pattern" "$cases/$name.log" | head -3 | cut -c1-200 | sed 's/^/  /'
  if [ "$code" -eq 0 ]; then
    echo "test: $name PASSED, but must fail"
    failed=1
  elif [[ " $codes " != *" $code "* ]] || ! grep -Eq "$pattern" "$cases/$name.log"; then
    tail -3 "$cases/$name.log"
    echo "test: $name ended with exit $code, not as expected"
    failed=1
  else
    echo "test: $name fails as it must (exit $code)"
  fi
}

check() {
  python3 scripts/check_respin.py --base-def "$base.def" --base-netlist "$respin/base_netlist.v" \
    --changes "$respin/changes.txt" --max-gates "$max_gates" "$@"
}

# Move one standard cell of the respin's DEF by one site
echo "test: one cell moved"
awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
       match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3);
       sub(/\( [0-9]+ /, "( " (x + 54) " "); done = 1; print "moved " $2 > "/dev/stderr" }
     { print }' "$respin/$design.def" > "$cases/moved.def" 2> "$cases/moved.txt"
if [ ! -s "$cases/moved.txt" ]; then
  echo "test: found no placed cell to move in $respin/$design.def"
  failed=1
else
  sed 's/^/  /' "$cases/moved.txt"
  expect_failure moved "1" "instances moved: 1" check --def "$cases/moved.def" --netlist "$respin/$design.v"
fi

# Allow one gate a change
echo "test: limit of one gate"
expect_failure limit "1" "OVER the limit" check --def "$respin/$design.def" --netlist "$respin/$design.v" --max-gates 1

# A change record that leaves out the last spare of change a, and one that
# names a spare which no change uses
echo "test: spare cells that the record leaves out or adds"
awk '$1 == "a" { NF = NF - 1 } { print }' "$respin/changes.txt" > "$cases/short.txt"
expect_failure unrecorded "1" "match no recorded change" check --def "$respin/$design.def" --netlist "$respin/$design.v" \
  --changes "$cases/short.txt"
awk '$1 == "a" { $0 = $0 " spare_0_nor2x1" } { print }' "$respin/changes.txt" > "$cases/long.txt"
expect_failure overrecorded "1" "differ from the record" check --def "$respin/$design.def" --netlist "$respin/$design.v" \
  --changes "$cases/long.txt"

# A netlist that cannot be read
echo "test: missing netlist"
expect_failure missing "2" "cannot run" check --def "$respin/$design.def" --netlist "$cases/none.v"

# Shift one cell of the respin's GDS by one site
echo "test: one cell shifted in the GDS"
"$python" - "$respin/$design.gds" "$cases/shifted.gds" > "$cases/shifted.txt" 2>&1 <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")) and "ASAP7" in name:
        instance.transform(db.Trans(int(round(0.054 / layout.dbu)), 0))
        print(f"shifted {name} at {instance.trans} by 0.054 um")
        break
layout.write(sys.argv[2])
EOF
sed 's/^/  /' "$cases/shifted.txt"
expect_failure shifted "1" "differences within" "$python" scripts/gds_xor.py "$respin/base/$design.gds" "$cases/shifted.gds"

# A GDS that cannot be read
echo "test: missing GDS"
expect_failure unreadable "2" "cannot read" "$python" scripts/gds_xor.py "$respin/base/$design.gds" "$cases/none.gds"

# The respin's netlist against the base's chain record, which lacks the spare
# flop: the shift must fail on chain 29, the spare flop's chain, alone
scan_record=build/$design/place/scan_chains.txt
if [ -z "${SCAN_SIM:-}" ] || [ -z "${RESPIN_SCAN_PARTITIONS:-}" ]; then
  echo "test: SCAN_SIM and RESPIN_SCAN_PARTITIONS must be set, as make respin-test does"
  failed=1
elif [ ! -f "$scan_record" ] || [ ! -f "$respin/scan/verdict.txt" ]; then
  echo "test: $scan_record or $respin/scan/verdict.txt is missing, run make respin-scan-shift first"
  failed=1
else
  echo "test: the base's chain record on the respin's netlist"
  # shellcheck disable=SC2086
  expect_failure scan_record "1" "^ +29 +[0-9]+ +FAIL" "$python" scripts/scan_shift.py run --netlist "$respin/$design.v" \
    $RESPIN_SCAN_PARTITIONS --record "$scan_record" --out "$cases/scan" --simulator "$SCAN_SIM"
  others=$(grep -E "^ +[0-9]+ +[0-9]+ +FAIL" "$cases/scan_record.log" | grep -Evc "^ +29 ")
  if [ "$others" -ne 0 ]; then
    echo "test: the base's chain record also fails $others other chains"
    failed=1
  fi
fi

rm -f "$cases/moved.def" "$cases/shifted.gds"
if [ "$failed" -ne 0 ]; then
  echo "test: respin checks FAILED their bad cases, see $cases"
  exit 1
fi
echo "test: respin checks fail on every bad case"
