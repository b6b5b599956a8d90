# Ginan-GC sign-off configuration
include = ["signoff/ginan_gc.limits.toml", "signoff/ginan_gc.common.toml"]
design = "design.json"

# Time-outs doubled: the DRC of the top takes up to 30 minutes a window under load (run R59)
patience = 2

# Build folder and layout stage judged, the last one that the flow reaches
[vars]
build = "build/ginan_gc"
stage = "eco"

[files]
synth = "$build/synth/ginan_gc.v"
def = "$build/$stage/ginan_gc.def"
gds = "$build/$stage/ginan_gc.gds"
