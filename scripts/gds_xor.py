# GDS XOR of the base layers

import argparse
import sys
import time

import klayout.db as db

# Base layers, by name and number from the ASAP7 layer map
BASE_LAYERS = {
    (1, 0): "well",
    (2, 0): "fin",
    (7, 0): "Gate",
    (8, 0): "Dummy",
    (10, 0): "GCut",
    (11, 0): "Active",
    (12, 0): "Nselect",
    (13, 0): "Pselect",
    (16, 0): "LIG",
    (17, 0): "LISD",
    (18, 0): "V0",
    (88, 0): "SDT",
    (97, 0): "SLVT",
    (98, 0): "LVT",
    (99, 0): "SRAMDRC",
    (110, 0): "SRAMVT",
}

# Every cell of the kit's libraries draws these
CELL_LAYERS = [(1, 0), (2, 0), (7, 0), (10, 0), (12, 0), (13, 0), (16, 0)]

# Layers left out: M1 and above, V1 and above, the cell boundary, text, the
# DEF reader's die outline, and the pin, label, net and blockage purposes of
# any layer. None of them is a base mask. A layer that is in neither list is
# compared, so that a layer missing from the map is never skipped.
METAL_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIA_LAYERS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
OTHER_LAYERS = {100: "BOUNDARY", 101: "TEXT", 235: "DIEAREA"}
PURPOSES = {2: "label", 3: "net", 4: "blockage", 251: "pin"}


def left_out(layer):
    number, datatype = layer
    if layer in BASE_LAYERS:
        return None
    if datatype in PURPOSES:
        return PURPOSES[datatype]
    for names in (METAL_LAYERS, VIA_LAYERS, OTHER_LAYERS):
        if number in names:
            return names[number]
    return None


parser = argparse.ArgumentParser(description="XOR two GDS files on every base layer, the layers below M1")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", help="file that gets one line for each layer compared")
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


def drawn(layout):
    layers = set()
    for index in layout.layer_indexes():
        if not layout.top_cell().begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


start = time.time()
base = read(arguments.base)
changed = read(arguments.changed)
print(f"xor: read both files in {time.time() - start:.0f} s", flush=True)
if base.dbu != changed.dbu or base.top_cell().name != changed.top_cell().name:
    print("xor: the two files differ in database unit or top cell")
    sys.exit(1)

# Refuse files that hold no cell layouts
present = drawn(base) | drawn(changed)
absent = [layer for layer in CELL_LAYERS if layer not in present]
if absent:
    names = ", ".join(f"{BASE_LAYERS[layer]} {layer[0]}/{layer[1]}" for layer in absent)
    print(f"xor: neither file draws {names}, which every standard cell draws")
    sys.exit(2)

# Sort the layers into compared and left out
compared = set(BASE_LAYERS)
skipped = {}
for layer in present:
    reason = left_out(layer)
    if reason:
        skipped[layer] = reason
    else:
        compared.add(layer)
listing = " ".join(f"{number}/{datatype} ({skipped[(number, datatype)]})" for number, datatype in sorted(skipped))
print(f"xor: left out {len(skipped)} layers: {listing}", flush=True)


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
for layer in sorted(compared):
    layer_start = time.time()
    name = BASE_LAYERS.get(layer, "not in the layer map")
    if layer not in present:
        line = f"{layer[0]}/{layer[1]} {name}: in neither file"
    else:
        difference = region(base, layer, store) ^ region(changed, layer, store)
        count = difference.count()
        line = f"{layer[0]}/{layer[1]} {name}: {count} differences"
        if count:
            box = difference.bbox()
            line += f" within ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um"
            differing += 1
    print(f"xor: {line} ({time.time() - layer_start:.0f} s)", flush=True)
    lines.append(line)

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
drawn_count = len(compared & present)
if differing:
    print(f"xor: FAILED, {differing} of {drawn_count} base layers drawn differ")
    sys.exit(1)
print(f"xor: passed, no difference on {drawn_count} base layers drawn, {len(compared) - drawn_count} more in neither file, "
      f"in {time.time() - start:.0f} s")
