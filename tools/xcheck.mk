# Reset X check commands

# Four-state simulation of the X-check testbench, file list last
XCHECK_SIMULATOR = poppy sim --threads $(THREADS) --seed 1 --top ginan_gc_xcheck_tb -f

# The same for a layout netlist with the kit's cell models, without timing
XCHECK_NETLIST_SIMULATOR = poppy sim --threads $(THREADS) --seed 1 --top ginan_gc_xcheck_tb -nospecify -f
