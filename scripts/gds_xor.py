# GDS XOR below a layer

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="XOR two GDS files on every layer below a given layer number")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--below", type=int, default=19, help="GDS layer number of the first layer left out (M1 is 19 in ASAP7)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", help="file that gets one line for each layer")
arguments = parser.parse_args()


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"xor: cannot read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"xor: {path} has {len(tops)} top cells")
        sys.exit(2)
    return layout


start = time.time()
base = read(arguments.base)
changed = read(arguments.changed)
print(f"xor: read both files in {time.time() - start:.0f} s", flush=True)
if base.dbu != changed.dbu or base.top_cell().name != changed.top_cell().name:
    print("xor: the two files differ in database unit or top cell")
    sys.exit(1)

# Layers below the limit in either file, text layers aside
layers = set()
for layout in (base, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < arguments.below:
            layers.add((info.layer, info.datatype))
if not layers:
    print(f"xor: no layer below {arguments.below} in either file")
    sys.exit(2)


def region(layout, layer, store):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


# XOR each layer in deep mode, which compares the cells once and not each copy
store = db.DeepShapeStore()
store.threads = arguments.threads
lines = []
differing = 0
for layer in sorted(layers):
    layer_start = time.time()
    difference = region(base, layer, store) ^ region(changed, layer, store)
    count = difference.count()
    line = f"{layer[0]}/{layer[1]}: {count} differences"
    if count:
        box = difference.bbox()
        line += f" within ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um"
        differing += 1
    print(f"xor: {line} ({time.time() - layer_start:.0f} s)", flush=True)
    lines.append(line)

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
if differing:
    print(f"xor: FAILED, {differing} of {len(layers)} layers below {arguments.below} differ")
    sys.exit(1)
print(f"xor: passed, no difference on {len(layers)} layers below {arguments.below} in {time.time() - start:.0f} s")
