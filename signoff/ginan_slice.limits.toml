# Ginan-GC lane slice, hardened partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the 27,000 measured for one lane and its two banks
cells = 56000

# The slice's share of the 3% static drop; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# M6 and M7 are the top's, for the pass-through bus and its straps over the slices
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Power taken for each SRAM macro in the static drop analysis
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
