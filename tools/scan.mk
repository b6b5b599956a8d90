# Scan shift simulation

# Simulator command, given the source list of the generated testbench last
SCAN_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -f
