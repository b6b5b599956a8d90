#!/usr/bin/env bash
# Ginan-GC hand-off views
set -euo pipefail

cd "$(dirname "$0")/.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
design=${DESIGN:?set DESIGN to the level, as the Makefile does}
export BUILD_DIR=${BUILD_DIR:-build/$design}
export DATABASE=${DATABASE:-$BUILD_DIR/eco/$design.odb}
export SPEF=${SPEF:-$BUILD_DIR/eco/$design.spef}
export GDS=${GDS:-$BUILD_DIR/eco/$design.gds}
export VIEWS_DIR=${VIEWS_DIR:-$BUILD_DIR/views}
export WORK_DIR=${WORK_DIR:-$BUILD_DIR/views_work}

# Check the inputs
for input in "$DATABASE" "$SPEF" "$GDS"; do
  if [ ! -s "$input" ]; then
    echo "views: $input is missing or empty"
    exit 1
  fi
done

# Clear the last run, so that no old view passes the check
mkdir -p "$VIEWS_DIR" "$WORK_DIR"
for name in $design.lef $design.v ${design}_pg.v ${design}_func.sdc ${design}_shift.sdc \
  ${design}_ss.lib ${design}_tt.lib ${design}_ff.lib $design.spef $design.gds; do
  rm -f "$VIEWS_DIR/$name"
done
rm -f "$WORK_DIR"/*.log "$WORK_DIR"/*_slack.txt "$WORK_DIR"/${design}_func_*.sdc

# Run one view in a session of its own
run_view() {
  local view=$1
  local log=$WORK_DIR/$view.log
  local start=$SECONDS
  echo "views: starting $view"
  if ! VIEW=$view $router flow/views.tcl > "$log" 2>&1; then
    tail -20 "$log"
    echo "views: $view FAILED, see $log"
    exit 1
  fi
  grep '^views: ' "$log" | grep -v "^views: $view\$" || true
  echo "views: $view took $((SECONDS - start)) s"
}

run_view abstract
run_view func
run_view shift

# Write each corner's model in a session of its own
# With several corners loaded, a fast model has been seen to carry the slow
# clock-to-output, which hides hold misses at the top.
for corner in ss tt ff; do
  run_view "$corner"
done

# Copy the layout and its parasitics
echo "views: copying GDS and SPEF"
cp "$GDS" "$VIEWS_DIR/$design.gds"
cp "$SPEF" "$VIEWS_DIR/$design.spef"

# Read the views back in new sessions
for view in check check_ss check_tt check_ff check_func check_shift; do
  run_view "$view"
done

ls -l "$VIEWS_DIR"
echo "views: all views written and read back"
