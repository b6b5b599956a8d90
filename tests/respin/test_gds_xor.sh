#!/usr/bin/env bash
# XOR of the base layers on small GDS pairs
set -uo pipefail

cd "$(dirname "$0")/../.."
export PYTHONDONTWRITEBYTECODE=1
python=${PYTHON_EXE:-python3}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cases=$(mktemp -d)
failed=0

for flavor in L SL; do
  if [ ! -f "$platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds" ]; then
    echo "test: the kit's $flavor cell GDS is missing from $platform/gds"
    exit 1
  fi
done

# Build a row of five LVT cells, the same row with INVx1 swapped to its SLVT
# twin, and a row that holds M1 alone
echo "test: building the GDS pairs in $cases"
if ! "$python" - "$platform/gds" "$cases" <<'EOF'
import sys

import klayout.db as db

gds_dir, out_dir = sys.argv[1:]
libraries = {}
for flavor in ("L", "SL"):
    libraries[flavor] = db.Layout()
    libraries[flavor].read(f"{gds_dir}/asap7sc7p5t_28_{flavor}_220121a.gds")
names = ["NAND2xp5", "INVx1", "AND5x1", "DFFHQNx1", "BUFx4"]


def row(flavors, path):
    layout = db.Layout()
    layout.dbu = libraries["L"].dbu
    top = layout.create_cell("xor_test")
    x = 0
    for name, flavor in zip(names, flavors):
        source = libraries[flavor].cell(f"{name}_ASAP7_75t_{flavor}")
        cell = layout.create_cell(source.name)
        cell.copy_tree(source)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        x += source.bbox().width()
    layout.write(path)
    print(f"  {path}: {' '.join(layout.cell(index).name for index in top.each_child_cell())}")


row(["L"] * 5, f"{out_dir}/base.gds")
row(["L"] * 5, f"{out_dir}/copy.gds")
row(["L", "SL", "L", "L", "L"], f"{out_dir}/swapped.gds")

layout = db.Layout()
layout.dbu = libraries["L"].dbu
top = layout.create_cell("xor_test")
top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 400, 400))
layout.write(f"{out_dir}/metal.gds")
print(f"  {out_dir}/metal.gds: one M1 box")
EOF
then
  echo "test: could not build the GDS pairs"
  exit 1
fi

# Run the XOR and check its exit code and one line of its output
expect() {
  local name=$1 code=$2 pattern=$3 status
  shift 3
  "$python" scripts/gds_xor.py "$@" --report "$cases/$name.txt" > "$cases/$name.log" 2>&1
  status=$?
  grep -E "FAILED|passed|differences within|neither file draws" "$cases/$name.log" | head -4 | cut -c1-160 | sed 's/^/  /'
  if [ "$status" -ne "$code" ] || ! grep -Eq "$pattern" "$cases/$name.log"; then
    tail -3 "$cases/$name.log"
    echo "test: $name ended with exit $status, expected exit $code and a line matching $pattern"
    failed=1
  else
    echo "test: $name ended with exit $status as expected"
  fi
}

echo "test: identical pair"
expect identical 0 "^xor: passed, no difference on 1[0-9] base layers" "$cases/base.gds" "$cases/copy.gds"

echo "test: INVx1 swapped from LVT to SLVT"
expect swapped 1 "^xor: FAILED, 2 of" "$cases/base.gds" "$cases/swapped.gds"

# The swap must differ on the threshold-voltage layers alone, which a cut at
# layer number 19 would have skipped
differing=$(grep -v ": 0 differences\|in neither file" "$cases/swapped.txt" | cut -d' ' -f1 | tr '\n' ' ')
echo "  layers that differ: $differing"
if [ "$differing" != "97/0 98/0 " ]; then
  echo "test: the swap differs on $differing, not on SLVT and LVT alone"
  failed=1
fi

echo "test: files without cell layouts"
expect metal 2 "neither file draws" "$cases/metal.gds" "$cases/metal.gds"

if [ "$failed" -ne 0 ]; then
  echo "test: XOR cases FAILED, see $cases"
  exit 1
fi
rm -rf "$cases"
echo "test: XOR passes the identical pair and fails the swap and the empty pair"
