# Ginan-GC sign-off configuration
include = ["signoff/ginan_gc.limits.toml", "signoff/ginan_gc.common.toml"]
design = "design.json"

# Time-outs raised. The DRC of the top takes up to 30 minutes a window under load (run R59),
# and the SDC audit session of each mode at SS, which takes every port in turn, ended within
# about 100 of its 120 minutes in R70 and had not ended after 120 minutes for the respin in
# R74, where it needed about 175 (runs/release.rst)
patience = 6

# Build folder and layout stage judged, the last one that the flow reaches
[vars]
build = "build/ginan_gc"
stage = "eco"

[files]
synth = "$build/synth/ginan_gc.v"
def = "$build/$stage/ginan_gc.def"
gds = "$build/$stage/ginan_gc.gds"
