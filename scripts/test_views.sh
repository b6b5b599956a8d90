#!/usr/bin/env bash
# Hand-off view checks on good and broken views
set -uo pipefail

cd "$(dirname "$0")/.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
export BUILD_DIR=${BUILD_DIR:-build/ginan_gc}
export DATABASE=${DATABASE:-$BUILD_DIR/final/ginan_gc.odb}
export SPEF=${SPEF:-$BUILD_DIR/final/ginan_gc.spef}
export GDS=${GDS:-$BUILD_DIR/final/ginan_gc.gds}
cases="$BUILD_DIR/views_test"
good="$cases/good"
failed=0

# Write good views
echo "test: writing good views into $good"
mkdir -p "$cases"
if ! VIEWS_DIR="$good" WORK_DIR="$cases/good_work" flow/views.sh > "$cases/good.log" 2>&1; then
  tail -20 "$cases/good.log"
  echo "test: good views FAILED"
  exit 1
fi
echo "test: good views pass their checks"

# A missing database stops the run before any session
echo "test: missing_database"
if DATABASE="$cases/none.odb" VIEWS_DIR="$cases/missing_database" WORK_DIR="$cases/missing_database_work" \
  flow/views.sh > "$cases/missing_database.log" 2>&1; then
  echo "test: missing_database PASSED, but must fail"
  failed=1
elif grep -q "none.odb is missing or empty" "$cases/missing_database.log"; then
  echo "test: missing_database fails as expected: $(tail -1 "$cases/missing_database.log")"
else
  tail -5 "$cases/missing_database.log"
  echo "test: missing_database failed for another reason"
  failed=1
fi

# Each broken copy of the good views fails the check that reads it
# A case replaces one view by an edit of a good one.
while read -r name view file source pattern edit; do
  echo "test: $name"
  folder="$cases/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  for view_file in "$good"/*; do
    ln -s "$(realpath "$view_file")" "$folder/"
  done
  rm "$folder/$file"
  if ! eval "$edit" < "$good/$source" > "$folder/$file"; then
    echo "test: could not build the $name case"
    failed=1
    continue
  fi
  if VIEW=$view VIEWS_DIR="$folder" WORK_DIR="$cases/good_work" \
    $router flow/views.tcl < /dev/null > "$cases/$name.log" 2>&1; then
    echo "test: $name PASSED $view, but must fail"
    failed=1
  elif grep -q "$pattern" "$cases/$name.log"; then
    echo "test: $name fails as expected: $(grep -m1 "$pattern" "$cases/$name.log" | cut -c1-160)"
  else
    tail -5 "$cases/$name.log"
    echo "test: $name failed, but not on $pattern"
    failed=1
  fi
done <<'CASES'
lef_without_pin check ginan_gc.lef ginan_gc.lef has.1829.pins sed '/^  PIN scan_out\[31\]$/,/^  END scan_out\[31\]$/d'
fast_model_from_slow check ginan_gc_ff.lib ginan_gc_ss.lib not.slowest.at.ss sed 's/^library (ginan_gc_ss)/library (ginan_gc_ff)/'
slower_clock check_func ginan_gc_func.sdc ginan_gc_func.sdc gives.setup.and.hold.slack sed 's/^create_clock -name clk -period 833.0000/create_clock -name clk -period 900.0000/'
CASES

if [ "$failed" -ne 0 ]; then
  echo "test: view check test FAILED"
  exit 1
fi
echo "test: view check test passed"
