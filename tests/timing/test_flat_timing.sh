#!/usr/bin/env bash
# Flat timing on good and broken inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
design=${DESIGN:?DESIGN must name the level}
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
flat_dir=${FLAT_DIR:-$BUILD_DIR/flat_timing}
stage=${FLAT_STAGE:-eco}
spef=$BUILD_DIR/$stage/$design.spef
cases=${FLAT_TEST_DIR:-$BUILD_DIR/flat_timing_test}
failed=0

for file in "$flat_dir/$design.v" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "test: $file is missing, run make flat-timing first"
    exit 1
  fi
done
rm -rf "$cases" && mkdir -p "$cases"

# Run the functional mode on the netlists of the flat timing run, keeping the
# report in the case folder
run_timing() {
  local name=$1
  shift
  mkdir -p "$cases/$name"
  for netlist in "$flat_dir"/*.v; do
    ln -sf "$(realpath "$netlist")" "$cases/$name/"
  done
  env DESIGN="$design" BUILD_DIR="$BUILD_DIR" MODE=func FLAT_DIR="$cases/$name" FLAT_STAGE="$stage" "$@" \
    $router scripts/flat_timing.tcl > "$cases/$name.log" 2>&1
}

# Give the worst setup slack at SS
setup_slack() {
  awk '$1 == "result" && $3 == "SS" { print $4 }' "$1"
}

# Note a case that did not behave
broken() {
  echo "test: $1"
  failed=1
}

# Expect a setup failure at SS, worse than the good run's
expect_setup_failure() {
  local name=$1 status=$2
  local slack
  slack=$(setup_slack "$cases/$name.log")
  if [ "$status" -eq 0 ]; then
    broken "$name PASSED, but must fail"
  elif ! grep -q '^FAIL setup func SS' "$cases/$name.log"; then
    grep '^FAIL' "$cases/$name.log" | head -5
    broken "$name failed, but not on setup at SS"
  elif ! awk -v bad="$slack" -v good="$good_slack" 'BEGIN { exit !(bad < good - 1) }'; then
    broken "$name has a setup slack of $slack ps, no worse than the good run's $good_slack ps"
  else
    echo "test: $name fails as expected: $(grep '^FAIL setup func SS' "$cases/$name.log")"
  fi
}

# The routed level gives figures at both corners
echo "test: routed $design"
run_timing good
good_status=$?
good_slack=$(setup_slack "$cases/good.log")
if [ -z "$good_slack" ] || [ "$(grep -c '^result func' "$cases/good.log")" -ne 2 ]; then
  tail -5 "$cases/good.log"
  broken "routed design gave no figures at both corners"
  good_slack=0
else
  echo "test: routed design exits $good_status, setup at SS $good_slack ps"
  grep '^pass\|^FAIL' "$cases/good.log" | sed 's/^/  /'
fi

# A clock period cut to a third fails setup
echo "test: short period"
period=$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' "constraints/${design}_func.sdc")
short=$(awk -v period="$period" 'BEGIN { printf "%.0f", period / 3 }')
sed "s/^\(create_clock -name clk -period\) $period /\1 $short /" "constraints/${design}_func.sdc" > "$cases/short_period.sdc"
run_timing short_period FLAT_SDC="$cases/short_period.sdc"
expect_setup_failure short_period $?

# A listed miss holds the short period open down to its figure, and no further
echo "test: listed miss"
# The short period fails setup at FF too, so both lists hold FF open below its slack.
short_slack=$(setup_slack "$cases/short_period.log")
short_fast=$(awk '$1 == "result" && $3 == "FF" { print $4 }' "$cases/short_period.log")
if [ -n "$short_slack" ] && [ -n "$short_fast" ]; then
  awk -v slack="$short_slack" -v fast="$short_fast" -v design="$design" 'BEGIN {
    printf "flat-timing-%s-setup.func.SS   %.1f ps, a listed miss\n", design, slack - 1
    printf "flat-timing-%s-setup.func.FF   %.1f ps, a listed miss\n", design, fast - 1 }' > "$cases/listed_wide.pending"
  awk -v slack="$short_slack" -v fast="$short_fast" -v design="$design" 'BEGIN {
    printf "flat-timing-%s-setup.func.SS   %.1f ps, a listed miss\n", design, slack + 5
    printf "flat-timing-%s-setup.func.FF   %.1f ps, a listed miss\n", design, fast - 1 }' > "$cases/listed_tight.pending"
  run_timing listed_wide FLAT_SDC="$cases/short_period.sdc" FLAT_PENDING="$cases/listed_wide.pending"
  if [ $? -ne 0 ] || ! grep -q '^open setup func SS' "$cases/listed_wide.log"; then
    grep '^FAIL\|^open' "$cases/listed_wide.log" | head -5
    broken "listed_wide did not hold the listed setup miss open"
  else
    echo "test: listed_wide holds the miss open: $(grep '^open setup func SS' "$cases/listed_wide.log")"
  fi
  run_timing listed_tight FLAT_SDC="$cases/short_period.sdc" FLAT_PENDING="$cases/listed_tight.pending"
  expect_setup_failure listed_tight $?
else
  broken "short_period gave no setup slack to list"
fi

# One net of the worst setup path with 500 times its capacitance fails setup
echo "test: scaled net"
python3 - "$cases/good/func_paths.rpt" "$spef" "$cases/scaled_net.spef" <<'PYTHON'
import re
import sys

report, source, target = sys.argv[1:]

# Take the first output pin of a cell of this level on a late path at the slow corner
pin = None
for path in open(report).read().split("Startpoint:")[1:]:
    if "Path Type: max" not in path or "Corner: slow" not in path:
        continue
    arrival = path.split("data arrival time")[0].split("\n")
    launch = [line for line in arrival if re.search(r"/(QN?|CLK)\s", line)]
    for line in arrival[arrival.index(launch[-1]) + 1 if launch else 0:]:
        found = re.search(r"\s([A-Za-z_][A-Za-z0-9_]*)/(Y|QN|Q)\s", line)
        if found:
            pin = found.groups()
            break
    if pin:
        break
if not pin:
    sys.exit("no cell of this level on a late path")

text = open(source).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.MULTILINE))
index = next((number for number, name in names.items() if name == pin[0]), None)
if index is None:
    sys.exit(f"{pin[0]} is not in {source}")
driver = f"*I *{index}:{pin[1]} O"
sections = text.split("\n*D_NET ")
for position, section in enumerate(sections[1:], 1):
    if driver not in section:
        continue

    # Scale the total and every ground capacitance of the net
    lines = section.split("\n")
    head = lines[0].split()
    head[1] = f"{float(head[1]) * 500:g}"
    lines[0] = " ".join(head)
    part = None
    for number, line in enumerate(lines):
        if line.startswith("*"):
            part = line.split()[0]
        elif part == "*CAP" and len(line.split()) == 3:
            fields = line.split()
            lines[number] = f"{fields[0]} {fields[1]} {float(fields[2]) * 500:g}"
    sections[position] = "\n".join(lines)
    open(target, "w").write("\n*D_NET ".join(sections))
    print(f"test: the net driven by {pin[0]}/{pin[1]} has 500 times its capacitance in scaled_net.spef")
    break
else:
    sys.exit(f"no net driven by {pin[0]}/{pin[1]} in {source}")
PYTHON
if [ $? -ne 0 ]; then
  broken "could not build the scaled net case"
else
  run_timing scaled_net FLAT_SPEF="$cases/scaled_net.spef"
  expect_setup_failure scaled_net $?
fi

# Missing parasitics stop the run before any figure
echo "test: missing SPEF"
run_timing no_spef FLAT_SPEF="$cases/missing.spef"
status=$?
if [ "$status" -eq 0 ] || ! grep -q '^FAIL input' "$cases/no_spef.log" || grep -q '^result' "$cases/no_spef.log"; then
  broken "missing SPEF did not stop the run"
else
  echo "test: missing SPEF fails as expected: $(grep '^FAIL input' "$cases/no_spef.log")"
fi

if [ "$failed" -ne 0 ]; then
  echo "test: flat timing test FAILED"
  exit 1
fi
echo "test: flat timing test passed"
