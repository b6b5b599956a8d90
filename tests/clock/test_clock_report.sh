#!/usr/bin/env bash
# Clock tree report on good and broken inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
design=${DESIGN:?DESIGN must name the level}
good=${CLOCK_DATABASE:-$BUILD_DIR/eco/$design.odb}
spef=${CLOCK_SPEF:-$BUILD_DIR/eco/$design.spef}
cases=${CLOCK_TEST_DIR:-$BUILD_DIR/clock_test}
mkdir -p "$cases"
failed=0

# Clocks of the level, and a reset port that reaches no clock pin
case $design in
  ginan_slice) clocks="clk"; reset_port=rst ;;
  *) clocks="clk pclk"; reset_port=rst_n ;;
esac
last_clock=${clocks##* }

for file in "$good" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "test: $file is missing, route the design first"
    exit 1
  fi
done

# Run the report at the typical corner in functional mode
run_report() {
  local log=$1
  shift
  env DESIGN="$design" MODE=func CORNER=TT CLOCK_DATABASE="$good" CLOCK_SPEF="$spef" "$@" \
    $router scripts/clock_report.tcl > "$log" 2>&1
}

# Give a field of a clock's result line
field() {
  awk -v clock="$2" -v column="$3" '$1 == "result" && $4 == clock { print $column }' "$1"
}

# Note a case that did not behave
broken() {
  echo "test: $1"
  failed=1
}

# The routed design gives figures for every clock
echo "test: routed $design"
run_report "$cases/routed.log"
routed_status=$?
for clock in $clocks; do
  if [ -z "$(field "$cases/routed.log" $clock 4)" ]; then
    broken "routed design gave no figures for $clock"
  fi
done
routed_over=$(field "$cases/routed.log" clk 26)
echo "test: routed design exits $routed_status, clk worst slew $(field "$cases/routed.log" clk 24) ps, ${routed_over:-no} pins over"

# A clock leaf buffer swapped to a far weaker one
# Take the kit's weakest buffer, because BUFx2 still drives the largest leaf
# (20 flops, about 13 fF) within the limit.
echo "test: weak leaf buffer"
weak_master=HB1xp67_ASAP7_75t_L
cat > "$cases/weak_leaf.tcl" <<EOF
read_db $good
set block [ord::get_db_block]
set leaf ""
set most 0
foreach inst [\$block getInsts] {
  if {[string match clkbuf_leaf_*_clk [\$inst getName]]} {
    set loads [llength [[[\$inst findITerm Y] getNet] getITerms]]
    if {\$loads > \$most} {
      set most \$loads
      set leaf \$inst
    }
  }
}
if {\$leaf eq ""} {
  error "no leaf buffer of clk"
}
puts "weakening [\$leaf getName] from [[\$leaf getMaster] getName] to $weak_master, [expr {\$most - 1}] loads"
\$leaf swapMaster [[ord::get_db] findMaster $weak_master]
set pins [open $cases/weak_leaf.pins w]
foreach iterm [[[\$leaf findITerm Y] getNet] getITerms] {
  puts \$pins [string map {\\\\ ""} "[[\$iterm getInst] getName]/[[\$iterm getMTerm] getName]"]
}
close \$pins
write_db $cases/weak_leaf.odb
EOF
if ! $router "$cases/weak_leaf.tcl" > "$cases/weak_leaf.edit.log" 2>&1; then
  tail -5 "$cases/weak_leaf.edit.log"
  broken "could not build the weak leaf case"
else
  grep '^weakening' "$cases/weak_leaf.edit.log"
  run_report "$cases/weak_leaf.log" CLOCK_DATABASE="$cases/weak_leaf.odb"
  status=$?
  over=$(field "$cases/weak_leaf.log" clk 26)
  worst_pin=$(field "$cases/weak_leaf.log" clk 28)
  if [ "$status" -eq 0 ]; then
    broken "weak leaf PASSED the report, but must fail"
  elif ! grep -q '^FAIL slew clk' "$cases/weak_leaf.log"; then
    grep '^FAIL' "$cases/weak_leaf.log"
    broken "weak leaf failed, but not on clk slew"
  elif [ -z "$over" ] || [ "$over" -le "${routed_over:-0}" ]; then
    broken "weak leaf has ${over:-no} pins over, no more than the routed design's ${routed_over:-0}"
  elif ! grep -qxF "$worst_pin" "$cases/weak_leaf.pins"; then
    broken "weak leaf's worst pin $worst_pin is not on the weakened net"
  else
    echo "test: weak leaf fails as expected: $(grep '^FAIL slew clk' "$cases/weak_leaf.log" | cut -c1-160)"
  fi
fi

# A limit far below the real slews fails every clock
echo "test: low limit"
run_report "$cases/low_limit.log" CLOCK_SLEW_LIMIT=10
status=$?
if [ "$status" -eq 0 ]; then
  broken "low limit PASSED the report, but must fail"
else
  missed=""
  for clock in $clocks; do
    grep -q "^FAIL slew $clock" "$cases/low_limit.log" || missed="$missed $clock"
  done
  if [ -n "$missed" ]; then
    grep '^FAIL' "$cases/low_limit.log"
    broken "low limit did not fail$missed on slew"
  else
    echo "test: low limit fails as expected: $(grep "^FAIL slew $last_clock" "$cases/low_limit.log" | cut -c1-160)"
  fi
fi

# A clock-path limit in the constraints replaces the default
echo "test: constraint limit"
cp constraints/${design}_func.sdc "$cases/clock_path_limit.sdc"
echo "set_max_transition -clock_path 30 [get_clocks $last_clock]" >> "$cases/clock_path_limit.sdc"
run_report "$cases/clock_path_limit.log" CLOCK_SDC="$cases/clock_path_limit.sdc"
if ! grep -q "^FAIL slew $last_clock: .* over 30.0 ps" "$cases/clock_path_limit.log"; then
  grep '^FAIL\|limit' "$cases/clock_path_limit.log"
  broken "a 30 ps clock-path limit on $last_clock was not applied"
elif [ "$last_clock" != clk ] && ! grep -q 'limit 60.0 ps from the default' "$cases/clock_path_limit.log"; then
  broken "the $last_clock limit leaked to clk"
else
  echo "test: constraint limit fails as expected: $(grep "^FAIL slew $last_clock" "$cases/clock_path_limit.log" | cut -c1-160)"
fi

# A clock on a port that reaches no flop
echo "test: clock without a tree"
cat > "$cases/no_tree.sdc" <<EOF
create_clock -name clk -period 833 [get_ports $reset_port]
EOF
run_report "$cases/no_tree.log" CLOCK_SDC="$cases/no_tree.sdc"
status=$?
if [ "$status" -eq 0 ] || ! grep -q '^FAIL pins clk' "$cases/no_tree.log"; then
  grep '^FAIL' "$cases/no_tree.log"
  broken "a clock without a tree did not fail on its pins"
else
  echo "test: clock without a tree fails as expected: $(grep '^FAIL pins clk' "$cases/no_tree.log" | head -1 | cut -c1-160)"
fi

# Missing parasitics stop the run before any figure
echo "test: missing SPEF"
run_report "$cases/no_spef.log" CLOCK_SPEF="$cases/missing.spef"
status=$?
if [ "$status" -eq 0 ] || ! grep -q '^FAIL input' "$cases/no_spef.log" || grep -q '^result' "$cases/no_spef.log"; then
  broken "missing SPEF did not stop the run"
else
  echo "test: missing SPEF fails as expected: $(grep '^FAIL input' "$cases/no_spef.log")"
fi

# The driver fails on runs without figures
echo "test: driver without SPEF"
DESIGN="$design" CLOCK_DATABASE="$good" CLOCK_SPEF="$cases/missing.spef" CLOCK_REPORT="$cases/driver/clock_report.txt" \
  scripts/clock_report.sh > "$cases/driver.log" 2>&1
status=$?
missing=$(grep -c 'no clocks named' "$cases/driver/clock_report.txt" 2>/dev/null)
if [ "$status" -eq 0 ] || [ "${missing:-0}" -ne 6 ]; then
  tail -5 "$cases/driver.log"
  broken "driver without SPEF exits $status with ${missing:-0} of 6 runs noted as without figures"
else
  echo "test: driver without SPEF fails as expected, 6 runs without figures"
fi

if [ "$failed" -ne 0 ]; then
  echo "test: clock report test FAILED"
  exit 1
fi
echo "test: clock report test passed"
