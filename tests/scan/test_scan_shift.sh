#!/usr/bin/env bash
# Scan shift check on good and broken netlists
set -uo pipefail

cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
design=${DESIGN:?DESIGN must name the level}
netlist=${SCAN_NETLIST:-$BUILD_DIR/scan/$design.v}
read -r -a partitions <<< "${SCAN_PARTITIONS:-}"
record=${SCAN_RECORD:-$BUILD_DIR/place/scan_chains.txt}
cases=${SCAN_TEST_DIR:-$BUILD_DIR/scan_test}
simulator=${SCAN_SIM:-$(make -s --no-print-directory -f tools/tools.mk -f tools/scan.mk \
  --eval 'print-scan-sim: ; @echo $(SCAN_SIM)' print-scan-sim)}
failed=0

for input in "$netlist" "$record"; do
  if [ ! -f "$input" ]; then
    echo "test: $input is missing, run make scan-shift first"
    exit 1
  fi
done
if [ -z "$simulator" ]; then
  echo "test: no simulator command"
  exit 1
fi
rm -rf "$cases" && mkdir -p "$cases"

# Run the check on one case and keep its output
run_check() {
  python3 scripts/scan_shift.py run --netlist "$2" --record "$3" --out "$cases/$1" "${partitions[@]}" \
    --simulator "${4:-$simulator}" > "$cases/$1.log" 2>&1
}

# Expect a failure whose report holds the given line
expect_failure() {
  local name=$1 pattern=$2
  if run_check "$name" "$3" "$4" "${5:-}"; then
    echo "test: $name PASSED the check, but must fail"
    failed=1
  elif grep -Eq "$pattern" "$cases/$name.log"; then
    grep -E "$pattern" "$cases/$name.log" | head -3 | sed 's/^/  /'
    grep -E "chains pass" "$cases/$name.log" | sed 's/^/  /'
    echo "test: $name fails as it must"
  else
    tail -5 "$cases/$name.log"
    echo "test: $name failed, but not as expected"
    failed=1
  fi
}

# The netlist passes against its record, unless the caller has just seen it pass
echo "test: good netlist"
if [ -n "${SCAN_VERDICT:-}" ] && grep -q "passed$" "$SCAN_VERDICT" && [ "$SCAN_VERDICT" -nt "$netlist" ]; then
  sed 's/^/  /' "$SCAN_VERDICT"
  echo "test: good netlist passed in the run that wrote $SCAN_VERDICT"
elif run_check good "$netlist" "$record"; then
  grep -E "chains pass" "$cases/good.log" | sed 's/^/  /'
  echo "test: good netlist passes"
else
  grep -E "FAIL" "$cases/good.log" | head -5
  echo "test: good netlist FAILED the check"
  failed=1
fi

# Make the broken copy of the netlist: the middle flop of one chain gets an
# open SI, and the flops at a quarter and three quarters of another swap
# names. Both chains hold flops of the level's own netlist, and each fault
# shows on its own chain only, so one simulation serves both.
case $design in
  ginan_slice) cut_chain=1; swap_chain=2 ;;
  *) cut_chain=26; swap_chain=28 ;;
esac
chains=$(wc -l < "$record")
last_chain=$((chains - 1))
python3 - "$netlist" "$record" "$cases" $cut_chain $swap_chain $chains <<'EOF'
import re
import sys
sys.path.insert(0, "scripts")
import scan_shift

netlist, record_path, cases = sys.argv[1:4]
cut_chain, swap_chain, chains = map(int, sys.argv[4:])
text = open(netlist).read()
record = scan_shift.read_record(record_path, chains)
for chain in (cut_chain, swap_chain):
    assert not any(re.fullmatch(r"g_slice\[\d+\]\.u_slice", name) for name in record[chain]), f"chain {chain} passes a slice"

cut_flop = len(record[cut_chain]) // 2
swap_first = len(record[swap_chain]) // 4
swap_second = 3 * len(record[swap_chain]) // 4

# Find the statement of an instance by its name
def statement(name):
    found = re.search(r"\s" + re.escape(scan_shift.verilog_name(name).strip()) + r"\s+\([^;]*;", text)
    assert found, name
    return found

# Leave the SI pin of one flop open
cut = statement(record[cut_chain][cut_flop])
opened, count = re.subn(r"\.SI\([^)]*\)", ".SI()", cut.group(0))
assert count == 1
text = text[:cut.start()] + opened + text[cut.end():]
print(f"test: {record[cut_chain][cut_flop]} (chain {cut_chain}, flop {cut_flop}) has its SI open in broken.v")

# Swap the names of two flops on one chain
first = record[swap_chain][swap_first]
second = record[swap_chain][swap_second]
names = {first: second, second: first}
spans = sorted([statement(first).span(), statement(second).span()])
pieces = []
position = 0
for start, end in spans:
    old = text[start:end]
    name = first if old.strip().startswith(scan_shift.verilog_name(first).strip()) else second
    pieces += [text[position:start], old.replace(scan_shift.verilog_name(name).strip(), scan_shift.verilog_name(names[name]).strip(), 1)]
    position = end
pieces.append(text[position:])
open(f"{cases}/broken.v", "w").write("".join(pieces))
print(f"test: flops {swap_first} and {swap_second} of chain {swap_chain} are swapped in broken.v")
open(f"{cases}/picked.txt", "w").write(f"{swap_first}\n")
EOF
if [ $? -ne 0 ]; then
  echo "test: could not build the broken netlists"
  exit 1
fi

# A cut chain shows unknown bits at its scan_out, and a swap leaves scan_out
# unchanged and shows only in the flops
echo "test: broken and misordered chains"
swap_first=$(cat "$cases/picked.txt")
expect_failure broken "^ +$cut_chain +[0-9]+ +FAIL .*unknown scan_out bits" "$cases/broken.v" "$record"
if grep -Eq "^ +$swap_chain +[0-9]+ +FAIL .*flop $swap_first " "$cases/broken.log"; then
  grep -E "^ +$swap_chain +[0-9]+ +FAIL" "$cases/broken.log" | sed 's/^/  /'
  echo "test: misordered chain $swap_chain fails as it must"
else
  grep -E "^ +$swap_chain +[0-9]+ " "$cases/broken.log"
  echo "test: misordered chain $swap_chain did not fail at flop $swap_first"
  failed=1
fi

# A record without the last chain stops before the simulation
echo "test: record without chain $last_chain"
grep -v "^$last_chain " "$record" > "$cases/short_record.txt"
expect_failure short_record "chain $last_chain is missing from the record" "$netlist" "$cases/short_record.txt"

# A simulator that stops at once leaves every chain without a result
echo "test: simulator that fails"
expect_failure no_simulator "FAIL the simulator ended with 1" "$netlist" "$record" false

if [ $failed -eq 0 ]; then
  echo "test: scan shift check passed all cases"
else
  echo "test: scan shift check FAILED"
fi
exit $failed
