# Ginan-GC metal-only respin
include = ["signoff/ginan_gc.limits.toml", "signoff/ginan_gc.common.toml"]

# The patched RTL and testbench, copied by make respin-rtl with their paths
# from the project's root
design = "build/respin/design.json"

# Time-outs raised as for the base: the SDC audit at SS had not ended after 120 minutes in
# R74 (runs/release.rst)
patience = 6

[vars]
build = "build/respin"

# The patched RTL's own synthesis, and the layout after the spare-cell ECO
[files]
synth = "$build/synth/ginan_gc.v"
def = "$build/ginan_gc.def"
gds = "$build/ginan_gc.gds"

# Every base cell stays where it is and the clock tree keeps its cells
[frozen]
start = "build/ginan_gc/eco/ginan_gc.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_1_sdfhx1"]
reason = "the corrected sticky bit is the spare flop of the kit beside the uncorrectable sticky bit, now clocked from its nearest leaf of clk, clknet_leaf_1326_clk; the other used spares are gates and keep their cells, places and base layers"
