# Ginan-GC lane slice sign-off configuration
include = "signoff/ginan_slice.limits.toml"
design = "designs/ginan_slice.json"

# Build folder and layout stage judged: the routed layout, until the timing
# ECO routes clean (runs/hierarchy.rst)
[vars]
build = "build/ginan_slice"
stage = "final"

[files]
synth = "$build/synth/ginan_slice.v"
def = "$build/$stage/ginan_slice.def"
gds = "$build/$stage/ginan_slice.gds"

# SRAM macros, with the behavioural models that also serve the testbench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ginan_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ginan_slice_shift.sdc"]

# Port budgets
# Every port meets a register at its pin, so the top's wire gets 70% of the
# core period and the slice keeps the rest. Inputs come from top registers
# clocked with the slice's, no earlier than a fast clock-to-output.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.583]
output_ns = [0.0, 0.583]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in shift mode gets 4 ns of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan chains are swapped in and stitched during layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the three chains are stitched by location after placement"

# Static drop runs on the functional workload of the top's testbench
[power]
mode = "func"

# Response bits that carry the crossbar's own routing
[[allow]]
what = "unread_input"
names = ["response_data[76]", "response_data[77]", "response_data[78]", "response_data[79]", "response_data[80]", "response_data[81]"]
reason = "a bank response carries the whole 14-bit request identifier, whose upper bits name the requesting lane and which the lane itself does not read"
