# Ginan-GC top level synthesis constraints

source constraints/ginan_gc_func.sdc

# Leave the layout a margin on the core clock
# The top's clock tree and wires cost paths that synthesis had met up to 160 ps
# (run R32), and the flow's repair cannot restructure a carry chain.
set_clock_uncertainty -setup 125 [get_clocks clk]
