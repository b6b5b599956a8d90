# Ginan-GC GDS merge

import os
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
build_dir = os.environ["BUILD_DIR"]
stage = os.environ.get("STAGE", "final")
design = os.environ["DESIGN"]
partitions = os.environ.get("PARTITIONS", "").split()
def_file = f"{build_dir}/{stage}/{design}.def"
gds_file = f"{build_dir}/{stage}/{design}.gds"
macros = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32"]

# Read the technology's LEF/DEF settings and layer map
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = f"{platform}/lef"
# The reader takes a relative LEF path from the DEF's folder, so the
# partitions' views are named by their full paths.
config.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + \
    [f"{lef_dir}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")] + \
    [f"{lef_dir}/{macro}.lef" for macro in macros] + \
    [os.path.abspath(f"build/{partition}/views/{partition}.lef") for partition in partitions]

# Take the cell layouts from the kit's GDS instead of the LEF abstracts
libraries = []
for flavor in ("L", "R", "SL"):
    library = db.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")
    libraries.append(library)

# Take each hardened partition from its own routed GDS
for partition in partitions:
    library = db.Layout()
    library.read(f"build/{partition}/views/{partition}.gds")
    libraries.append(library)
config.macro_layouts = libraries
print(f"stream: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)

# Empty the SRAM cells, which the kit ships without a layout
top = layout.top_cell()
for macro in macros:
    cell = layout.cell(macro)
    if cell is not None:
        cell.clear()

# Refuse a cell that kept only its abstract
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in macros:
        continue
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    print(f"stream: {len(missing)} cells have no layout, such as {missing[:5]}")
    sys.exit(1)

# Write no time stamps, so that the same layout gives the same bytes and a
# sign-off's record of the GDS still matches after the file is written again
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {layout.cells()} cells", flush=True)
