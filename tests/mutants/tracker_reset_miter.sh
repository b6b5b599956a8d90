#!/usr/bin/env bash
# Sequential miter of the lane tracker against a copy whose page_state1 leaves reset with another code
#
# The top's mutants check leaves survivor 90 (bit 0 of page_state1's reset constant inverted, so
# that the page state leaves reset as PAGE_COPY) in signoff/pending. This script builds a miter of
# rtl/ginan_lane_tracker.v against a copy with that reset value in every entry, all registers
# starting at zero and the reset free at every cycle, and asks ABC's dprove (signal correspondence,
# then property directed reachability) whether the outputs can differ.
#
# Cases:
#   bad     page_state1 leaves reset as PAGE_CAS: the entry asks for a compare-and-swap while idle,
#           so the miter must fail (exit 1 of this case if it does not)
#   mutant  page_state1 leaves reset as PAGE_COPY: passes only with a proof
#
# Exit 0 only if the bad case fails and the mutant case is proved. An undecided proof fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/mutants/tracker_reset_miter}
budget=${BUDGET:-1200}
rm -rf "$out"
mkdir -p "$out"
cd "$out"

for command in yosys yosys-abc python3 timeout; do
  if ! command -v "$command" >/dev/null; then
    echo "miter: $command is not on PATH"
    exit 1
  fi
done

# Write the three copies of the tracker under their own module names
python3 - "$root/rtl/ginan_lane_tracker.v" <<'PYTHON' || exit 1
import sys
text = open(sys.argv[1]).read()
reset = """        page_state0[s] <= PAGE_DONE;
        page_state1[s] <= PAGE_DONE;
"""
if text.count(reset) != 1:
    sys.exit("miter: the reset of page_state0 and page_state1 is not found once in the tracker")
header = "module ginan_lane_tracker"
if text.count(header) != 1:
    sys.exit("miter: the module header is not found once in the tracker")
cases = {
    "golden": reset,
    "mutant": reset.replace("page_state1[s] <= PAGE_DONE;", "page_state1[s] <= PAGE_DONE ^ 3'd1;"),
    "bad": reset.replace("page_state1[s] <= PAGE_DONE;", "page_state1[s] <= PAGE_CAS;"),
}
for name, new in cases.items():
    open(f"{name}.v", "w").write(text.replace(reset, new).replace(header, f"module tracker_{name}"))
PYTHON

status=0
for case in bad mutant; do
  cat > "miter_$case.ys" <<YOSYS
read_verilog -sv golden.v
read_verilog -sv $case.v
prep
memory -nomap
memory_map
opt_clean
miter -equiv -flatten tracker_golden tracker_$case miter
hierarchy -top miter
flatten
opt -fast
async2sync
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
aigmap
write_aiger -zinit miter_$case.aig
YOSYS
  if ! yosys -q -l "yosys_$case.log" "miter_$case.ys" >/dev/null 2>&1; then
    tail -5 "yosys_$case.log"
    echo "miter: $case did not build"
    status=1
    continue
  fi
  start=$SECONDS
  timeout "$budget" yosys-abc -c "read_aiger miter_$case.aig; strash; print_stats; dprove -v" > "abc_$case.log" 2>&1
  code=$?
  took=$((SECONDS - start))
  if grep -q "Networks are equivalent" "abc_$case.log"; then
    verdict=proved
  elif grep -q "Networks are not equivalent" "abc_$case.log"; then
    verdict="differs ($(grep -m1 -o 'asserted in frame [0-9]*' "abc_$case.log"))"
  elif [ "$code" -eq 124 ]; then
    verdict="undecided: the budget of $budget s ran out"
  else
    verdict="undecided ($(grep -m1 -o 'Networks are [A-Z]*' "abc_$case.log" || echo "no verdict line, exit $code"))"
  fi
  echo "miter: $case $verdict, $took s"
  case "$case:$verdict" in
    bad:differs*) ;;
    mutant:proved) ;;
    *) status=1 ;;
  esac
done

if [ "$status" -ne 0 ]; then
  echo "miter: FAILED"
  exit 1
fi
echo "miter: passed"
