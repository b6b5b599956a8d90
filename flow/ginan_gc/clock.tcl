# Ginan-GC top clock tree

source [file join [file dirname [info script]] setup.tcl]
load_design place

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Build the trees from the clock ports only, so that each SRAM clock gate is
# a sink of the register tree and its own net stays a single wire. Bound the
# skew, because the builder otherwise spends it on timing and clocks the SRAM
# gates over 100 ps ahead of the registers.
repair_clock_inverters
set block [ord::get_db_block]
set clock_nets [lmap port $clock_ports {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis \
  -clk_nets $clock_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again, because the port delays count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
report_clock_skew
report_clock_latency

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set timing_report $build_dir/cts/timing.rpt
file mkdir $build_dir/cts
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "timing paths in $timing_report"

save_design cts
