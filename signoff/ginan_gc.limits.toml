# Ginan-GC garbage-collection engine: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells, slices excluded: twice the 77,000 derived from the first synthesis
cells = 154000

# The top's share of the 3% static drop; the slice holds the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power taken for each heap SRAM in the static drop analysis; the slices' SRAMs count in the slice's own run
[power]
macro_mw.fakeram_256x64 = 2.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in functional mode
[[timing.port]]
name = ["wbus_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["hup_*"]
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["cpy_*", "cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput with eight lanes, half the pages valid and a host update every fourth cycle
[[goal]]
figure = "bench_retired_pages_per_cycle"
min = 2.0
