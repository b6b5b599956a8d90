# Ginan-GC sign-off configuration
include = ["signoff/ginan_gc.limits.toml", "signoff/ginan_gc.common.toml"]
design = "design.json"

# Build folder and layout stage judged, the last one that the flow reaches
[vars]
build = "build/ginan_gc"
stage = "eco"

[files]
synth = "$build/synth/ginan_gc.v"
def = "$build/$stage/ginan_gc.def"
gds = "$build/$stage/ginan_gc.gds"
